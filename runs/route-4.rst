Route 4: a fresh build through detailed routing
===============================================

This build starts from an empty build folder on a new machine and takes the frozen RTL through every stage with
``make route THREADS=8`` at commit a0c44c2 up to global route, then the route stage of commit 5642339 (``make -o
build/route/6_grt.odb route THREADS=8``). Its ECO, final, GDS and hand-off stages and a sign-off run did not run
in the time that the detailed route left.
Against run route-3 it adds placement repair 10% inside the slew and load limits (f5123f9), the ECO's hold delay
cells (7cd0a2f), the supply feed at the ends of the met5 straps in the IR check (a0c44c2) and a second timing
repair on the final global routes (5642339).

Placement, tree and global route
--------------------------------

Synthesis took about 3 minutes, and placement 1,538 s, of which ``repair_design`` took 1,265 s. The tree stage
took 532 s and the global-route stage 2,320 s, of which 1,901 s were its repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS (ns), endpoints
     - clk_dec WNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - placement, ideal clocks
     - -0.038, 3
     - +0.337
     - not timed
     - n/a
   * - after the tree stage, placement estimates
     - -0.068, 5
     - +0.141
     - +0.098
     - n/a
   * - global route, after repair and a whole reroute
     - -4.384, 287 (TNS -99.7)
     - -0.005
     - -0.188, 202 endpoints
     - 2,040 first, 1,966 after the reroute
   * - global route, second repair (route stage)
     - +0.003, 0
     - +0.010
     - +0.100
     - incremental

The global-route stage repairs on its first routes and then routes every net again. That reroute lengthened nets
that the repair had left alone, and the worst path then ran through a ``nand2_2`` in the correlator that drove
0.517 pF at 4.26 ns of slew::

    1    0.517    4.259    3.081   15.121 v u_correlator/_07554_/Y (sky130_fd_sc_hd__nand2_2)
    2    0.022    1.067    2.327   17.448 ^ u_correlator/_07556_/Y (sky130_fd_sc_hd__nand2_1)
                                    -4.384   slack (VIOLATED)

The detailed router had been started on those routes, against the flow's rule that routing starts with timing
nearly met, and was stopped in its first pass. A trial on the saved global routes repaired them once more with an
incremental reroute of the changed nets: 651 nets, about 2.5 minutes, and setup 0.00 ns and hold +0.10 ns on
global-route parasitics. Commit 5642339 puts that round at the start of the route stage. In the run it fixed 127
slew and 44 load violations (92 cells resized, 98 buffers), resized 137 cells for setup and added 196 hold
buffers.

``make clock-report`` on the global routes before the second repair (global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core min / mean / max (ns)
     - Skew
     - clk_smp max, skew
     - clk_dec max, skew
   * - ss_100C_1v60
     - 5.540 / 6.521 / 7.798
     - 2.258
     - 3.052, 0.553
     - 2.697, 0.323
   * - tt_025C_1v80
     - 3.032 / 3.587 / 4.378
     - 1.345
     - 1.694, 0.317
     - 1.480, 0.170
   * - ff_n40C_1v95
     - 1.990 / 2.294 / 2.809
     - 0.819
     - 1.111, 0.202
     - 0.952, 0.085

The overflow after the repair sits in the solver and runs almost all north-south. ``flow/congestion_map.py`` on
``build/route/reports/congestion_repaired.rpt``::

    congestion: overflow 1864, of it 180 on tiles without capacity (over macros)
    congestion: by direction Vertical 1730, Horizontal 134
    congestion: by the unit with most nets in the tile u_solver 1648, u_combiner 93, top 58, ...

By 200 um bin, 1,622 of the overflow lies between x = 2,000 and 3,000 um and y = 400 and 1,000 um, the middle of
the solver's placement region (2,110 to 3,160 by 10 to 1,450 um), with up to 288 in one bin. Met2 holds 1,177 of
the first route's 2,040 and met4 671. The solver therefore wants more vertical tracks than its region gives, and
a wider, lower region or a smaller reserve on met2 inside it are the next changes to judge at global route.

A first global route of the same tree database with 15% of met2 and 5% of met4 in reserve, in place of 25% and
10%, read 266 of overflow in place of 2,040 (met1 17, met2 114, met3 30, met4 105). Commit 8266436 makes
those the flow's settings. They were judged at global route only: the repair, the detailed route and the
router's pin access with the smaller reserve have not been run.

Detailed route
--------------

The route stage took 11,468 s to the end of its thirteenth pass (3 h 11 min on 8 threads, the second repair's
206 s included). Markers after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - route-4
     - 114,396
     - 73,967
     - 68,762
     - 17,542
     - 6,497
     - 4,017
     - 2,834
     - 2,281
     - 1,886
     - 1,605
     - 966
     - 519
     - 375
   * - route-3
     - 127,614
     - 69,538
     - 64,284
     - 14,734
     - 5,107
     - 2,730
     - 2,004
     - 1,568
     - 1,279
     - 1,131
     - 690
     - 438
     - 380

Passes 1 and 2 took 16 to 20 minutes each while other runs shared the machine, passes 3 to 9 about 5 to 8, and
passes 10 to 12 about 35, 25 and 14 minutes, mostly on one thread. The 375 markers of the last pass are 245
shorts, 129 spacing markers and one minimum-hole marker, 178 of them on met1. 244 of them (156 shorts, 88 spacing)
lie in one spot of 56 by 31 um at the south-east corner of ``u_est`` (x 2,051 to 2,107 um, y 1,176 to 1,207 um),
45 of them against the macro itself, on nets that run round that corner from the logic south of ``u_est`` to the
logic east of it (``u_combiner/_02543_`` alone has 40). The rest lie in the solver. ``u_est`` is placed MX, so that corner is the
macro's own north-east corner. The run-time LEF adds no obstruction there on met1 and met2 and keeps the 1.2 um
pin band open on met3 and met4, so this may be the same kind of fault as the slot at ``u_wgt``'s corner in run
route-2. It has not been traced further than the marker report.

Timing on the detailed routes
-----------------------------

The routes were saved to ``7_route_unrepaired.odb`` before the antenna rounds. A separate session extracted that
database at ss_100C_1v60 and ff_n40C_1v95 with the kit's OpenRCX rules and timed it with the functional SDC
(the route stage's own extraction follows its antenna rounds):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing
     - Hold WNS (ns)
     - Failing
   * - clk_core
     - -0.944
     - -51.8
     - 216
     - -0.074
     - 7
   * - clk_dec
     - -0.131
     - -0.362
     - 12
     - +0.092
     - 0
   * - clk_smp
     - +5.440
     - 0
     - 0
     - +0.093
     - 0
   * - asynchronous (recovery, removal)
     - +4.443
     - 0
     - 0
     - +0.073
     - 0

Setup at ss_100C_1v60 went from -4.364 ns in run route-2 to -0.944 ns. The worst path runs inside the solver
through seven buffers that repair placed on long nets, and its launch clock arrives
0.66 ns later than its capture clock::

                            6.785    6.785   clock network delay (propagated)
    10    0.308    1.041    1.468   14.029 v u_solver/_32981_/X (sky130_fd_sc_hd__clkbuf_4)
                            6.123   17.483   clock network delay (propagated)
                                    -0.944   slack (VIOLATED)

The worst hold path is inside ``u_covariance`` (-0.074 ns). 2,051 nets broke an antenna rule before the first
antenna round, which inserted 9,814 diodes. The design area is 3,306,987 um2 (50% utilization).

Own checks on the detailed routes
---------------------------------

``make clock-report CLOCK_DB=build/route/7_route_unrepaired.odb`` (each corner extracted):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core min / mean / max (ns)
     - Skew
     - clk_smp max, skew
     - clk_dec max, skew
   * - ss_100C_1v60
     - 5.561 / 7.014 / 8.461
     - 2.901
     - 3.174, 0.688
     - 2.927, 0.541
   * - tt_025C_1v80
     - 3.030 / 3.826 / 4.684
     - 1.654
     - 1.752, 0.382
     - 1.578, 0.267
   * - ff_n40C_1v95
     - 1.969 / 2.397 / 2.940
     - 0.971
     - 1.138, 0.235
     - 0.998, 0.141

The clk_core tree spreads from 2.26 ns of skew at global route to 2.90 ns on the detailed routes, against 1.43 ns
at global route in run route-3, and is the largest miss of the clock targets.

``tests/scan/run.sh`` with ``SCAN_DB`` set to the same database wrote its netlist, shifted all eight chains in
2,421 s and passed::

    scan: chain 0 on clk_core: 4001 bits out after exactly 3937 cycles, pass
    scan: chain 5 on clk_smp: 772 bits out after exactly 708 cycles, pass
    scan: PASS, 8 chains

``make reset-sim`` with ``NETLIST`` set to a netlist written from the same database (taps removed, before the
antenna diodes and fill) passed: 1,047 samples of the control outputs after reset, none unknown, on the netlist and
on the RTL.

Antenna rounds
--------------

The first antenna round found 2,051 nets over a rule on the detailed routes and inserted 9,814 diodes. Its route
(three passes) ended its first pass at 222,522 markers, against 114,396 after the stage's first route of all
nets, so the router is routing the design again rather than the diode nets alone. Three
passes cannot bring that back to a few hundred markers, and the two rounds as set up in commit 3d2f977 would
leave a database far worse than the one saved before them. The antenna repair has to happen before the detailed
route. A trial on the saved global routes (``repair_antennas`` with one iteration and a ratio margin of 30%)
took 2,459 antenna nets to 154 with 9,143 diodes in 163 s, and commit 522d0a6 puts that step into the route
stage after the second timing repair. No route has run with it.

The run was stopped in the second pass of the first round, because its rounds could not end in a usable
database. ``build/route/7_route_unrepaired.odb`` is the run's last routed database.
