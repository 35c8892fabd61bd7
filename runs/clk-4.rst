Clock tree 4: the hand-built trees at global route
==================================================

Measurement
-----------

The database of run place-7 at global route (``build/route/6_grt.odb``, flow of commit 02f14f6) was timed twice in
one session per corner, first with ``estimate_parasitics -placement`` and then with ``estimate_parasitics
-global_routing`` on its saved guides. The script walked each hand-built tree from the root gate through its
buffers and recorded the arrival at every driver and load pin (late rising edge). It was a throw-away script
under ``build/probe`` and is not in the repository.

Sinks of the hand-built trees (register and RAM clock pins, ungated groups included), in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Placement estimate
     - Skew
     - Global route
     - Skew
   * - ss_100C_1v60
     - clk_core
     - 4.912 to 5.521
     - 0.610
     - 5.654 to 9.156
     - 3.501
   * - ss_100C_1v60
     - clk_smp
     - 1.963 to 2.202
     - 0.238
     - 2.051 to 2.286
     - 0.235
   * - ff_n40C_1v95
     - clk_core
     - 1.755 to 1.971
     - 0.216
     - 2.003 to 3.363
     - 1.360
   * - ff_n40C_1v95
     - clk_smp
     - 0.725 to 0.815
     - 0.090
     - 0.754 to 0.846
     - 0.091

clk_smp is local to its gate and barely moves. For clk_core, the shift per level of the tree at ss_100C_1v60
(global route less placement estimate) is:

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Routed length / HPWL
     - Shift of the driver's output (ns)
     - Extra wire delay, mean / max (ns)
   * - pin buffer to gate, gate output
     - 2
     - 1.24 (gate output)
     - 0.251 (pin buffer), 0.557 (gate)
     - 0.136 (to the gate)
   * - top trunk (one ``buf_16``, four loads)
     - 1
     - 5,968 / 2,613 um
     - 0.723
     - 0.319
   * - quadrant trunk
     - 4
     - 14,939 / 7,083 um
     - 1.121 to 1.190
     - 0.226 / 0.833
   * - region trunk (to the leaves and pads)
     - 36
     - 57,622 / 23,930 um
     - 1.153 to 2.445
     - 0.021 / 0.198
   * - leaves (``clkbuf_16``, 36 to 40 sinks)
     - 566
     - not reported
     - 1.132 to 2.864
     - 0.018 / 0.964

The net that changes most is the quadrant trunk into the solver (``clktree_clk_core_0_26880``): 6,548 um
routed against 2,191 um of bounding box, with its wire delay going from 0.062 to 0.896 ns at ss. The top trunk
goes from 0.073 to 0.392 ns. The wire delay itself explains only part of the spread. The long trunk nets arrive
with slow edges, so the region buffers behind them (``buf_16`` driving up to 3,800 um of routed wire each) get
slower by very different amounts, 1.15 to 2.45 ns at their outputs. The spread is set at the quadrant and region
levels and carried down the leaves unchanged.

Causes, as measured:

- Detours. Trunk nets route 2.1 to 2.4 times their bounding box. The RAM macros block met1 to met4 (their
  LEF obstructions), so every trunk that crosses the RAM band goes round a macro, and inside the solver's region
  the vertical layers overflow (met2 1,570 and met4 602 of the 2,389 after the repair of run place-7).
- Layer assignment. The trunk nets route on the clock layers (met3 52 to 69 percent, the rest met4). Leaf nets
  route as signals on met1 and met2: the clk_smp leaf nets, whose lengths were reported, are 99 percent met1 and
  met2. At the max corner met1 and met2 have 1.66 ohm/um against 0.23 ohm/um for met3 and met4. In the OpenROAD
  source the router applies the clock layer range, and the placement estimate its ``-clock`` wire RC, only to
  non-leaf clock nets. That was read in the source and not checked on this build.
- Wire RC for clocks. ``set_wire_rc -clock`` averages met3 and met4, which is what the trunk nets get, so it is not
  what spreads the tree. Changing it would not bring the detours into the estimate.
- Leaf span. With ``clock_leaf_span`` at 1,000 um, leaves are cut by count, and sparse leaves span up to 936 um
  (width plus height). On global-route parasitics ten leaves spread internally by more than 0.3 ns at ss (up to
  0.79 ns), five by more than 0.45 ns. No pad before such a leaf can bring it within the window.

Hold repair
-----------

Both corners are loaded in the stage, so ``repair_timing -hold`` also works on ss_100C_1v60, where the spread was
largest. Its first pass read -2.036 ns (``u_derotate/turn_x[0][1]_reg/SCD``) and it stopped at -1.543 ns after 96
``clkbuf_2``. The worst ff path of the report had three of them already, each adding 0.065 to 0.087 ns at ff. The
same covariance path measures -1.449 ns at ss on global-route parasitics, with the capture flop clocked at 9.154 ns
and the launch flop at 6.092 ns. The repair inserts a buffer only where the driver's setup slack exceeds the hold
miss, and it ends when a whole pass inserts nothing. Which of these stopped it on each endpoint was not traced.

Clock report on the same database
---------------------------------

``flow/clock_report.tcl`` used placement estimates on any database without detailed wires. It now takes
global-route parasitics from the guides when a database has them.
``make clock-report CLOCK_DB=build/before/6_grt.odb THREADS=4`` (a copy of the ``6_grt.odb`` of run place-7) gave::

    ss_100C_1v60   clk_core   19699     14    5.621    6.516    9.123   3.502   3.500  FAIL insertion, skew
    ss_100C_1v60   clk_smp      708      0    2.012    2.219    2.247   0.235   3.000  pass
    tt_025C_1v80   clk_core   19699     14    3.040    3.578    5.197   2.157   3.500  FAIL insertion, skew
    tt_025C_1v80   clk_smp      708      0    1.120    1.242    1.260   0.140   3.000  pass
    ff_n40C_1v95   clk_core   19699     14    1.992    2.288    3.351   1.359   3.500  FAIL skew
    ff_n40C_1v95   clk_smp      708      0    0.741    0.820    0.832   0.091   3.000  pass

Tries
-----

Rebalancing on global-route parasitics was tried in ``flow/grt.tcl``: after the repair, pad early leaves with
``clkbuf_2`` (0.2 ns assumed per pad at ss) until every sink is within 0.45 ns of the latest, split a leaf whose
own sinks spread by more than 0.3 ns, then repair hold with ``dlygate4sd3_1`` allowed. It did not work.

- Every try below ran on the copied ``6_grt.odb`` loaded with its guides (``estimate_parasitics
  -global_routing``), after a ``detailed_placement``, without hold repair and without routing again. Figures are
  clk_core sinks at ss_100C_1v60.

  .. list-table::
     :header-rows: 1

     * - Padding passes
       - Skew per pass (ns)
       - Latest sink (ns)
       - Pads
     * - pads alone, 4 passes
       - 3.501, 1.211, 0.880, 0.880
       - 9.156 throughout
       - 6,448 + 848 + 94
     * - split in series (earlier half behind a new buffer on the leaf's output), 5 passes
       - 3.501, 2.919, 2.372, 2.511, 2.596
       - 9.156, 9.000, 10.557, 12.309, 14.060
       - about 22,000
     * - split in parallel (a second leaf on the leaf's input net), 5 passes
       - 3.501, 3.221, 1.370, 0.570, 0.449
       - 9.156, 9.195, 9.776, 9.776, 9.776
       - 6,370 + 1,117 + 1,797 + 243

  Pads alone stop at 0.880 ns, set by the leaves that spread internally. The series split diverges, most likely
  because a pad before the original leaf also delays the half behind it, which is padded again as a leaf of its
  own (not traced). The parallel split reaches 0.449 ns, but the latest sink moves 0.62 ns later. It was built with ``odb::dbInst_create``
  and left without supply connections, so it is a measurement and not a flow step.
- In the stage itself, each ``insert_buffer`` on global-route parasitics ran an incremental global route of the
  changed nets (``GlobalRouter::updateDirtyRoutes`` under ``insert_buffer_before_load_cmd`` in a stack trace),
  and the first pass had not ended after five minutes. The run was stopped. Switching to placement estimates for
  the insertions and back for the measurement was written but not run.
- The first stage run failed on a Tcl error, because the script was edited while the stage was reading it.

Both were taken back out of the stage, and ``flow/grt.tcl`` and ``flow/config.tcl`` stayed as they were. The
clock report's use of global-route parasitics is kept (commit c364efc).

Not run or not fixed
--------------------

- No global route with the rebalancing finished, so there is no after table at global route, no ff figure after
  padding and no slack after padding. Skew, insertion, slack and overflow at
  global route are those of run place-7 (clk_core setup -4.787 ns on 204 endpoints, hold -0.655 ns on 72,
  overflow 2,389).
- The hold repair's stop (RSZ-0064) was not traced per endpoint, and the delay cell was not tried in a stage.
- The tree stage was not changed or rerun. Trunk buffers that keep every trunk net short and leaves of smaller
  span were not tried. The pass after the last route was written but never reached.
- Clock-pin slew at tt_025C_1v80 was not looked at.
