Clock tree 3: hand-built trees below the clk_core and clk_smp gates
===================================================================

The placed database of run route-1 (19,513 clk_core sinks, 14 of them RAM clock pins) was held fixed and only the
tree stage was changed. The full stage ran as ``make -o build/place/4_place.odb cts THREADS=1``, followed by
``make -o build/place/4_place.odb clock-report``. The reference is the tree of run route-1 on the same database.
The tries below ran the tree part of the stage alone, with the clock report's method (placement estimate, late
rising arrival at ss_100C_1v60) on the clk_core gated sinks.

Where the time goes
-------------------

Every ``clkbuf_16`` stage of a tree that spans the 3.0 x 2.1 mm core costs 0.4 to 0.8 ns at ss_100C_1v60, because
its load is mostly wire (0.18 fF/um) and its input slew adds 0.1 to 0.3 ns. The route-1 tree has 13 cells from the
pin to its earliest sink. The pin buffer and the wire to the gate take 0.56 ns, the gate itself 0.63 ns, so a gated
tree has about 2.3 ns left for the 3.5 ns limit, which is four or five stages. Counting the trunk that reaches the
far corners (2.6 mm from the gate) and the two levels of fan-out that 19,500 sinks need, six stages below the gate
are the least found, and the earliest sink of any hand-built tree arrived at 4.2 ns or later.

The regional taps with ``clock_tree_synthesis -clk_nets`` on the tap nets were not run. The tree builder adds a root
buffer at each net's driver and an H-tree of at least two more levels below it (depth 3 for the 141 clk_dec gated
sinks in run route-1). By that count a tree below 12 taps would be one to two stages deeper than the hand-built
leaves, so it was not tried.

Tries
-----

Insertion at ss_100C_1v60 over the clk_core gated sinks (min / mean / max, then skew, in ns). Regions are given
per level as columns x rows, split by equal sink count unless noted. The ungated registers hang on one buffer.

.. list-table::
   :header-rows: 1

   * - Regions
     - Leaf sinks
     - Trunk cell
     - Insertion
     - Skew
   * - 1, 2 x 1, 1 x 2, 2 x 2, 2 x 2
     - 32
     - ``clkbuf_16``
     - 4.410 / 4.762 / 5.559
     - 1.150
   * - same, split by equal size, leaves within 100 um
     - 32
     - ``clkbuf_16``
     - 4.417 / 5.022 / 5.504
     - 1.087
   * - same, leaves within 100 um
     - 32
     - ``clkbuf_16``
     - 4.410 / 4.831 / 6.297
     - 1.887
   * - 2 x 1, 1 x 2, 2 x 2, 2 x 2 (gate drives the first level)
     - 32
     - ``clkbuf_16``
     - 4.767 / 5.111 / 5.900
     - 1.133
   * - 1, 2 x 2, 2 x 2, 2 x 2
     - 32
     - ``clkbuf_16``
     - 4.464 / 4.786 / 5.550
     - 1.086
   * - 1, 2 x 1, 1 x 2, 2 x 2, 2 x 1
     - 64
     - ``clkbuf_16``
     - 4.468 / 4.804 / 5.539
     - 1.071
   * - 1, 2 x 1, 1 x 2, 2 x 2
     - 48
     - ``clkbuf_16``
     - 4.671 / 5.021 / 5.661
     - 0.990
   * - 1, 2 x 2, 3 x 3
     - 48
     - ``clkbuf_16``
     - 4.472 / 4.825 / 5.323
     - 0.851
   * - 1, 2 x 1, 1 x 2, 2 x 2, 2 x 2
     - 32
     - ``buf_16``
     - 4.203 / 4.537 / 5.316
     - 1.112
   * - 1, 2 x 2, 3 x 3 (kept)
     - 40
     - ``buf_16``
     - 4.337 / 4.685 / 5.226
     - 0.889

``buf_16`` is kept on the trunk because it is 0.06 ns or more faster than ``clkbuf_16`` at equal load, with rise
and fall within 0.02 ns of each other. The leaves stay ``clkbuf_16``. The skew came from sparse regions, where a
region of equal sink count is larger and every stage drives more wire. Equal-size regions and leaves of bounded
size only moved the load to the dense regions. The kept tree is therefore balanced by measured delay: a leaf whose
earliest sink is more than 0.45 ns before the latest sink gets a ``clkbuf_2`` before its input (356 of 560 leaves
got 475 in the first pass, 299 more in the second). The ungated registers, grouped by 400 um squares, get a chain
of ``clkbuf_2`` that is lengthened after each legalization until the group is within one stage of the mean of the
gated sinks (19 and 21 stages for the two clk_core groups after four passes, 8 for each of the three clk_smp groups).

The clk_smp gate now stands at the centre of its gated sinks, with a ``clkbuf_16`` at its pin and two regions of
12 leaves each. Its route-1 tree lost 0.56 ns in the SDC's ``buf_4`` at the pin and 0.8 ns in two buffers that the
tree builder put in front of the gate.

Results
-------

``make clock-report`` (insertion min / mean / max, then skew, in ns), route-1 against this run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Before
     - Skew before
     - After
     - Skew after
   * - ss_100C_1v60
     - clk_core
     - 4.732 / 5.260 / 5.682
     - 0.950
     - 4.649 / 4.826 / 5.170
     - 0.520
   * - ss_100C_1v60
     - clk_smp
     - 3.003 / 3.552 / 3.744
     - 0.740
     - 2.374 / 2.588 / 2.860
     - 0.486
   * - tt_025C_1v80
     - clk_core
     - 2.671 / 2.960 / 3.197
     - 0.526
     - 2.529 / 2.668 / 2.896
     - 0.367
   * - tt_025C_1v80
     - clk_smp
     - 1.639 / 1.946 / 2.052
     - 0.414
     - 1.310 / 1.418 / 1.587
     - 0.277
   * - ff_n40C_1v95
     - clk_core
     - 1.791 / 1.985 / 2.170
     - 0.379
     - 1.664 / 1.722 / 1.879
     - 0.214
   * - ff_n40C_1v95
     - clk_smp
     - 1.077 / 1.274 / 1.341
     - 0.264
     - 0.866 / 0.927 / 1.045
     - 0.179

clk_dec and clk_ctl keep their trees from ``clock_tree_synthesis`` and read as before (at ss, 2.241 and 1.020 ns).
Report excerpt (``build/cts/reports/clocks/table.txt``)::

    corner         clock      sinks   rams      min     mean      max    skew   limit  result
    ss_100C_1v60   clk_core   19513     14    4.649    4.826    5.170   0.520   3.500  FAIL insertion
    ss_100C_1v60   clk_smp      706      0    2.374    2.588    2.860   0.486   3.000  pass

The latest clk_core sink at ss (``u_combiner/sample[2][10]_reg``, beside ``u_snap2``) shows where the time goes::

    0.205    0.324    0.455    0.529 ^ clkbuf_pin_clk_core5800/X (sky130_fd_sc_hd__clkbuf_16)
    0.066    0.325    0.629    1.187 ^ u_clkctl/u_core_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    0.690    1.038    0.979    2.171 ^ clktree_clk_core_06402/X (sky130_fd_sc_hd__buf_16)
    0.660    0.991    1.143    3.382 ^ clktree_clk_core_0_05948/X (sky130_fd_sc_hd__buf_16)
    0.350    0.535    0.825    4.253 ^ clktree_clk_core_0_0_25848/X (sky130_fd_sc_hd__buf_16)
    0.347    0.522    0.746    5.011 ^ clktree_clk_core_0_0_2_05833/X (sky130_fd_sc_hd__clkbuf_16)
    0.594    0.154    5.164 ^ u_combiner/sample[2][10]_reg/CLK (sky130_fd_sc_hd__sdfxtp_2)

Slack at the end of the stage (``build/cts/reports/slack.txt``), setup at ss_100C_1v60 and hold at ff_n40C_1v95,
in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - clk_core
     - -0.050 (1)
     - -0.042 (1)
     - +0.098
     - +0.102
   * - clk_smp
     - +3.041
     - +2.672
     - +0.099
     - +0.106
   * - asynchronous
     - +5.137
     - +4.903
     - +0.099
     - +0.100
   * - path delay
     - -0.527 (2)
     - -0.198 (2)
     - n/a
     - n/a

Hold repair added 15 buffers against 179 for the route-1 tree. The two path delay misses are still the
``rst_core_n`` bound into the reset synchronizer (data arrival 10.576 ns against 10 ns), which now counts from a
mean arrival 0.43 ns earlier.

What is left
------------

clk_core misses its insertion limit by 1.67 ns at ss_100C_1v60. Its skew (0.520 ns) and both limits of clk_smp are
met at every corner. By the stage count above, no tree of this cell set across this die comes below about 4.2 ns,
so the limit itself, the floorplan or clock gates per region are the choices left.

On the latest path the first two levels drive 0.69 and 0.66 pF, with 1.0 ns slew, and a sparse leaf drives 0.35 pF
with 0.52 ns slew at ss. The sign-off limit of 150 ps on clock pin slew at the typical corner has not
been checked on this tree, and leaves like these may break it. ``buf_16`` is not a clock buffer cell, and the
gated root pulse width (``make pulse-width``) has not been run on this tree.

The stage's own session measures the gated sinks about 0.4 ns later than the clock report (5.600 ns at its latest),
and the cause was not found. Padding and the ungated chains are judged in that session, so they are balanced
against figures that differ from the report's.

Not run: global and detailed routing, sign-off, the gate-level and scan simulations on this netlist, and the
``clock_tree_synthesis -clk_nets`` variant on regional tap nets.
