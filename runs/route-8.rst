Route 8 and ECO 1: jumpers on the global routes, and an ECO that routes only what it changes
==========================================================================================

Run route-8
-----------

Run route-8 took route-6's global routes (``build/route/6_grt.odb``, flow 8cad65f, ``THREADS=8``) through the
route stage of commit a590242 with ``make -o build/route/6_grt.odb route THREADS=8``. The only change against
route-7's route stage is the antenna step on the global routes, which now inserts jumpers only
(``antenna_global_jumper_only``): ``repair_antennas -jumper_only`` put 2,563 jumpers on 1,956 nets and took the
antenna nets from 2,569 to 1,760 in 352 s (the one-pass variant of run record Route 7 gave the same 33,163 markers
at 30% of the first pass). The second repair on the global routes left clk_core at -0.198 ns on 5 endpoints and
hold at +0.101 ns, as in route-7.

The detailed route ran all thirteen passes in 9,412 s (2 h 37 min) at eight threads, against route-4's 11,471 s:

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
   * - route-8 markers
     - 153,091
     - 94,612
     - 89,831
     - 25,811
     - 10,819
     - 5,706
     - 4,573
     - 3,889
     - 3,028
     - 2,452
     - 1,101
     - 752
     - 493
   * - route-4 markers
     - 131,621
     - 73,977
     - 68,762
     - 17,546
     - 6,497
     - 4,017
     - 2,834
     - 2,281
     - 1,886
     - 1,605
     - 966
     - 519
     - 375

The 493 markers left are 188 met1, 95 met2, 109 met3 and 3 met4 shorts, 97 spacing and 1 cut-spacing marker. On
the extracted routes (``build/route/reports``) clk_core reads -1.421 ns at ss_100C_1v60 on 342 endpoints (TNS
-110.7 ns), hold -0.086 ns on 4 endpoints at ff_n40C_1v95, and 1,870 nets break an antenna rule (route-4: 2,051).
The other groups meet setup and hold. The stage took 10,092 s in all.

Why an ECO on the detailed routes costs a whole route
-----------------------------------------------------

The router's first three passes rip up every routed net. An antenna repair on route-4's detailed routes (scratch
scripts on ``7_route_unrepaired.odb``, six threads), in a session without global routes, put 9,814 diodes without
moving any other cell and took the wiring off the 3,238 nets it changed; 146,195 of 149,433 nets kept their wiring.
The router then met 28,235 markers at 30% of its first pass, where a route from nothing meets 28,033, and took
the same time. In route-4's own antenna round the same happened (222,522 markers after the first pass).

ECO that holds the other nets: run eco-2 and its studies
--------------------------------------------------------

Run eco-2 was named eco-1 in the records up to commit 0b6e92c, which gave that name to two runs.

Commit a590242 makes the ECO stage write its edits as DEF and route only the nets it changed: ``flow/eco_hold.py``
holds every other routed net as special wiring with the same metal, which the router keeps, and
``flow/eco_route.tcl`` routes the rest in a session of its own (``doc/flow.rst``, ECO). On route-4's routes after
the antenna repair above (3,238 nets to route), the guides decide how much the router has to undo:

.. list-table::
   :header-rows: 1

   * - Guides for the 3,238 nets
     - Markers after pass 0
     - after pass 2
     - after pass 3
   * - a global route in the route session (it does not count the held wiring: 7% usage)
     - 211,362
     - not run
     - not run
   * - the antenna repair's incremental global route, which counts every wire as used
     - 104,439
     - 64,801
     - 41,102
   * - the global-route cells of each net's old wiring, joined to its new pins
     - 44,772
     - not run (pass 1: 20,808)
     - not run

Freeing also every held net whose li1 or met1 lies on a new diode (13,304 nets to route) gave 88,629 and 43,502
markers after the first two passes, and was stopped. These runs used scratch scripts that are not committed.

Run eco-2 ran the ECO stage of commit a590242 (``eco_repairs`` antenna, design, setup and hold; old-wiring guides;
no freeing over new cells) on route-8's routes with ``make -o build/route/6_grt.odb -o build/route/7_route.odb eco
THREADS=8``. The edits took 343 s: 9,317 diodes on the 1,870 antenna nets; ``repair_design`` resized 266 cells and
inserted 61 buffers; ``repair_timing -setup`` took clk_core from -1.246 to -0.397 ns (10 endpoints left) by resizing
348 cells and cloning 30; hold repair inserted 151 buffers. 4,718 nets lost their wiring; 149,896 were held and
4,725 routed (4,483 guided over their old wiring, 242 new nets over the incremental global route). The router
ran its nine passes (``eco_route_end_iteration`` 8) in 1,912 s and left 7,095 markers:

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
   * - eco-2 markers
     - 67,270
     - 35,239
     - 33,974
     - 15,953
     - 11,108
     - 9,220
     - 8,236
     - 7,620
     - 7,095

Of the 11,108 markers in the report after pass 4 (``build/eco/reports/drc.rpt-4.rpt``, read with a scratch
script), 8,735 are between a rerouted net and a held one, 2,029 between two rerouted nets and 344 on one rerouted
net; 2,403 lie within 2 um of a new diode. The largest group, 5,031, is met1 between a rerouted and a held net away
from the diodes. Where they lie against the rerouted nets' pins was not traced; the likely cause is that the
router picks new access points on the pins of a rerouted net, and held met1 covers them. The splice put the wiring of all 4,725 nets back, none was left without wiring, and ``flow/eco_load.tcl``
counted 151 antenna nets (from 1,870). On its extracted parasitics clk_core read +1.690 ns of setup slack and
-0.324 ns of hold on 642 endpoints at ff_n40C_1v95 (clk_dec -0.097 ns on 2), against -0.397 ns of setup that the
setup repair reported on route-8's parasitics and +0.100 ns that hold repair reached there. A shift of some 2 ns
from setup to hold is more than the repairs explain. It comes from the DEF round trip itself: loading route-8's own
``7_route.def`` through the same steps as ``flow/eco_load.tcl`` (a scratch copy, no edit at all) read clk_core
+1.688 ns of setup slack and -0.290 ns of hold on 637 endpoints, against -1.421 and -0.086 ns on route-8's database.
There the worst setup path is no longer in the solver's lanes but a RAM read (``u_wgt/u_macro`` to
``u_regs/weight_word_q[0]_reg``), and the worst hold paths end at ``u_wgt/u_macro``. Why a design read from DEF
times differently was not traced; one place to look is how the SDC's patterns and exceptions match the flat
instance names of a DEF-loaded design. Until it is understood, a database made by the ECO's DEF path cannot be
trusted for timing. The first load read the SDC before the parasitics; reading them first (as the
other stages do, commit after 6c59d6f) gave the same figures. So the ECO does not converge as it stands, and commit
6c59d6f leaves ``eco_repairs`` empty: the routed database of route-8 passes through to the final stage unchanged.

Traced later (commit 248eba3): a database read from DEF is flat, and the SPEF that extraction writes for it names
its nets and pins so that its timing graph does not find them. With route-8's DEF read so and its SPEF read back,
``report_parasitic_annotation`` counted 163,355 drivers without parasitics; on route-8's database with its own
SPEF it counted 14,062, every one an output that drives nothing (``Q_N``, the tree's dummy loads). The DEF-loaded
design was thus timed almost without wires. The ECO stage now keeps the hierarchical database and copies the
routed wiring into it (run record ECO 3).

Why solver nets run over ``u_wgt``
----------------------------------

Read from route-8's reports after the run. The repaired global route (``congestion_repaired.rpt`` of route-6's
global routes) has 389 of its 3,476 congestion entries wholly inside ``u_wgt``'s outline, every one with a
capacity of 0, from 11 solver nets, 376 of them in the macro's east part (the last 180 um). In the detailed routes
five nets have wiring inside the outline, among them ``u_solver/net1703``, ``net2035`` and ``net574``: each joins a
``wire`` buffer of the slew repair at y 1,030 to 1,045 um with gates at y 220 to 300 um, east of the macro, and
runs north-south over its east part. The run-time LEF leaves no free track there (met1 and met2 are obstructions,
met3 and met4 filled but for the supply pins), so the global router sends them through cells of no capacity
because the solver's own cells beside the macro are full, and the detailed router leaves them shorted against the
macro and its rings. The cause is the solver's congestion, not the macro's view. Not changed.
