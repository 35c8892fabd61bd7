Placement 10 and Clock tree 6: the revised floorplan, placed and with its trees
================================================================================

The first run on the revised floorplan (design plan, Floorplan): the snapshot RAMs in one column on the west edge,
``u_est``, ``u_wgt`` and ``u_plan`` on the north edge, the logic in one rectangle east of the column and south of
the north RAMs, met4 straps at 108.56 um, and ``map -D 6000`` synthesis. It ran from the working tree that became
commit 58bc768, with two differences: the RTL was still that of 9dbed22 (before the repeats of run record
Synthesis 3 were removed), and the routed channels carried soft blockages. ``make place THREADS=8``, then
``make cts THREADS=8`` with the clock tree of commit 58bc768.

Floorplan and placement
-----------------------

::

    floorplan: cells 1056735 um2 synthesized, 1222294 um2 with scan flops (+15.7%)
    floorplan: core raised to 2097.12 um for the snapshot column and widened to 3145.94 um
    floorplan: core 3145.94 x 2097.12 um at 1.500:1, die 3178.14 x 2118.88 um at 1.500:1
    floorplan: north RAMs 321.2 um apart, 321.2 um from the column
    floorplan: logic rectangle 729.2 10.9 3162.0 1658.9
    floorplan: utilization 45.7% of the core (cells, taps and macros)
    place: global placement: done in 211 s
    place: clk_core         -0.162     -1.810         37          -
    place: clk_dec           0.654      0.000          0          -

The die is 6,734,113 um2 against the goal of 6,820,000 um2. Placed clk_core setup is -0.162 ns at 37 endpoints
(run place-9c on the first floorplan with the same synthesis: -0.352 ns at 26). The global placer's own congestion
estimate reads 29.0% of its tiles overflowed, as on the first floorplan (28.9%); it is a RUDY estimate and was not
compared with a global route here. The floorplan check failed on one item: 14 logic cells (register-port flops of
``u_regs`` and one combiner cell) and 456 repair buffers stood in the soft-blocked channels, most of them in the gap
between ``u_wgt`` and ``u_plan`` under the register pins. Commit 58bc768 makes those blockages hard, so that no cell
stands outside the logic rectangle and the column's channels.

The placer put the covariance under ``u_est`` and ``u_wgt``, the solver south-east of it, the combiner east of
the column's middle and the back end along the south and east edges (``build/place/4_place.png`` of the run).

Clock trees
-----------

``flow/clock_report.tcl`` on the tree stage's database (placement parasitics), against 3.5 ns (clk_core) and 3.0 ns
(the others) of insertion and 0.6 ns of skew:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core
     - clk_smp
     - clk_dec
     - clk_ctl
   * - ss_100C_1v60
     - 3.639 to 4.265, skew 0.626 (not met)
     - 2.809 to 3.092, skew 0.283 (not met)
     - 2.421 to 2.706, 0.285
     - 1.602 to 1.707, 0.105
   * - tt_025C_1v80
     - 1.991 to 2.401, 0.410
     - 1.538 to 1.717, 0.179
     - 1.333 to 1.454, 0.121
     - 0.889 to 0.956, 0.067
   * - ff_n40C_1v95
     - 1.322 to 1.573, 0.251
     - 1.009 to 1.114, 0.105
     - 0.878 to 0.944, 0.066
     - 0.589 to 0.635, 0.046

On signoff-8's final layout of the first floorplan clk_core read 7.31 to 8.95 ns at ss_100C_1v60 and 3.94 to
4.90 ns at tt_025C_1v80. Every limit is now met at tt_025C_1v80 and ff_n40C_1v95 on placement parasitics.

The clk_core path to a combiner register at ss_100C_1v60 (``runs/cts-6-breakdown.tcl``), stage by stage with its
load: port 0.074 ns, pin buffer 0.447 ns (0.198 pF), root gate 0.785 ns (0.106 pF, input slew 0.313 ns),
region 1 0.574 ns (0.234 pF), region 2 0.478 ns (0.144 pF), region 3 0.318 ns (0.056 pF), region 4 0.365 ns
(0.163 pF), two pads 0.472 ns, leaf 0.305 ns (0.070 pF): 3.82 ns. The plan's chain gave 3.31 ns; the gate
(``sdlclkp_4``, the largest clock gate of the library) takes 0.2 ns more than estimated, and the pads that balance
the early leaves add the rest. The tree-stage padding ran its two passes without reaching its 0.45 ns window
(840 leaves still padded in the second), so the skew of 0.626 ns is left to the padding on the global routes.

clk_smp missed by 0.09 ns: its gate stood at the centre of its sinks, 900 um from its pin, so the pin buffer drove
0.447 pF (0.679 ns slew) and the gate took 0.880 ns, and each of its two region buffers drove 33 leaves (0.47 pF,
0.787 ns). Commit f2c159e puts the gate at the pin and builds four regions behind a split first level.

After the tree stage's repairs clk_core setup is -0.286 ns at 5 endpoints and hold is met at ss_100C_1v60 and
ff_n40C_1v95 (placement parasitics). Run cts-6 went no further, because the RTL changes of Synthesis 3 and the
hard channel blockages came in; runs grt-A and grt-B start again from synthesis.
