Run cts-4: clock leaves cut by halving, judged at global route
==============================================================

Run signoff-4 found 5,075 of 20,703 clock pins over the 150 ps slew limit at tt_025C_1v80 on route-4's detailed
routes, and ``make clock-report`` read 2.90 ns of clk_core skew at ss_100C_1v60 there. The hand-built trees cut
each last region into leaves by count, as strips in x and then in y; on route-4's tree database 41 of the
clk_core leaves that drive registers directly span more than 200 um (width plus height) and 16 more than 600 um,
the widest 814 um (349 by 465 um), with registers on both sides of ``u_snap0``. Those leaves route round the
RAMs as signal nets on met1 and met2.

The change (``bisect_sinks`` in ``flow/cts.tcl``, ``clock_leaf_span`` 150 um): a group of sinks is halved at its
median along the longer side of its bounding box until it holds at most 40 sinks within a 150 um square.

The run started from the placement of run place-8 (copied with its stamps into a build folder of its own) and ran
``make cts THREADS=6``, then ``make -o build/cts/5_cts.odb grt THREADS=6``, with the flow of commit b194574 and the
change. Place-8's own tree and global route, from the same placement, are the comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-8 (strips)
     - cts-4 (halving)
   * - clk_core leaves, pads added in the two padding passes
     - 579, 1,222 + 779
     - 804, 3,614 + 2,082
   * - latest clk_core sink before padding, ss_100C_1v60, placement estimates
     - 6.119 ns
     - 7.102 ns
   * - tree stage time
     - 918 s
     - 1,574 s
   * - after the tree stage: clk_core setup, hold
     - +0.023, +0.099 ns
     - -0.017, +0.071 ns
   * - clk_core insertion and skew, ss_100C_1v60, placement estimates (``make clock-report``)
     - 5.03 to 5.77 ns, 0.735
     - 5.77 to 6.79 ns, 1.025
   * - clock pins over 150 ps at tt_025C_1v80, placement estimates
     - 4,847 (worst 0.350 ns)
     - 1,923 (worst 0.327 ns, the root gate's input)
   * - global route after repair: overflow
     - 3,897
     - 3,951
   * - global route: clk_core setup
     - -2.853 ns, 648 endpoints
     - -1.125 ns, 151 endpoints
   * - global route: hold
     - -0.722 ns, 226 endpoints
     - -0.007 ns, 1 endpoint
   * - clk_core insertion and skew at global route, ss_100C_1v60
     - 5.87 to 9.90 ns, 4.024
     - 6.68 to 8.46 ns, 1.781
   * - the same at tt_025C_1v80 and ff_n40C_1v95 (skew)
     - 2.488, 1.583
     - 1.015, 0.571
   * - clock pins over 150 ps at tt_025C_1v80, global-route parasitics
     - 13,171 (worst 1.715 ns at ``u_combiner/word_data[8]_reg/CLK``)
     - 9,883 (worst 0.510 ns at the clk_core root gate's input)

On placement estimates the halving looks worse: more leaves load the region buffers, the latest sink comes 1 ns
later, and padding to it adds 5,696 pads. At global route, where the long leaves detour round the RAMs, it is
better on every clock figure and on timing: skew less than half, hold nearly met, setup from -2.85 to -1.13 ns.
Commit 8cad65f takes it into the flow. clk_core still misses its 3.5 ns insertion and 0.6 ns skew limits at
ss_100C_1v60, and about half the clock pins still see more than 150 ps at tt on global-route parasitics.

The clock-pin slews were read by a script that loads the tt_025C_1v80 corner alone, estimates parasitics from
the placement or, on a globally routed database, from the global routes, and reads the worst slew at every
``CLK`` pin. The leaf spans were read by a script that walks the ``clktree_clk_core_*`` buffers whose outputs
drive registers. Neither script is part of the flow.
