Route 3: every fix through detailed routing, the ECO stage and sign-off
=======================================================================

This build takes the synthesis of run rtl-1 through the flow of commit a26bf71 with ``make route THREADS=7``,
then the ECO, final, GDS and hand-off stages of the flow of commit FLOWCOMMIT. It adds to the build of run place-7
the changes below, each made for a miss that run route-2 or place-7 showed.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Miss it was made for
   * - ``scan_out[i]`` is the AND of the chain's last flop and ``test_mode``
     - d143b9e
     - the ``scan_out`` ports missed their functional budget by up to 4.8 ns behind the clk_core tree (place-7),
       and reset-sim found ``scan_out`` unknown after reset on the route-2 netlist
   * - A ``buf_4`` at every port but the clocks (``buffer_ports``)
     - d143b9e
     - sign-off's electrical check found 149 ports wired straight to logic on route-2
   * - LLR pins on the east edge below ``u_plan``, where ``bd_llr_out`` lands
     - 3bab3cd, 5e931ea
     - the LLR outputs sat 600 to 900 um from their pins and missed their budget by 0.12 ns (place-7)
   * - LLR output registers moved next to their pins, clk_dec buffered at its pin, its tree built by hand
     - 6f33760, ad92352
     - clk_dec -0.246 ns on the LLR outputs after the tree stage
   * - Antennas repaired on the detailed routes, up to 2 rounds
     - a26bf71
     - 1,735 antenna nets on route-2; at global route the repair had not finished after 25 minutes
   * - Up to 16 detailed-route passes
     - a984c04
     - route-2 stopped after 8 with most markers at the RAM slot that fe4a64a closed

A region that held ``bd_llr_out`` next to its pins (2,450 to 3,160 by 1,455 to 1,650 um, 48% filled) made
global placement diverge (GPL-0305) and was dropped (5e931ea).

Placement and clock trees
-------------------------

The placement stage took 1,300 s (``repair_design`` 1,118 s of it, on a loaded machine). The eight chains hold
3,937 flops each on clk_core and 708, 149 and 161 on the other clocks. ``make check-floorplan`` passed on the
placed database. ``make check-drv`` failed: 32 ``SCE`` pins of one ``scan_en`` leaf at 1.502 ns against
1.5 ns. Commit f5123f9 repairs 10% inside the limits, and on that placement check-drv passed (worst ``SCE`` slew
1.320 ns) and ``signoff run --early`` passed (sdc 25 of 25), but that placement was not taken further.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS (ns), endpoints
     - clk_dec WNS (ns)
     - Hold WNS (ns)
   * - placement, ideal clocks
     - -0.309, 19
     - +0.332
     - not timed
   * - after the tree stage (cts-4 changes), placement estimates
     - -0.018, 1
     - +0.125 (-0.246 before the clk_dec changes)
     - +0.102
   * - global route, after repair
     - -1.929, 205
     - -0.001, 1
     - +0.031

Global route read 1,828 of overflow at its first route and 1,811 after the repair (2,667 and 2,389 in
place-7). The worst setup paths run inside the solver, where a ``nand2_1`` drives 0.177 pF at 2.8 ns slew after
the repair. ``make clock-report`` on the globally routed database (global-route parasitics, commit c364efc):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core min / mean / max (ns)
     - Skew
     - clk_smp max, skew
     - clk_dec max, skew
   * - ss_100C_1v60
     - 5.050 / 5.719 / 6.477
     - 1.427
     - 3.049, 0.551
     - 2.700, 0.317
   * - tt_025C_1v80
     - 2.761 / 3.140 / 3.617
     - 0.856
     - 1.693, 0.315
     - 1.481, 0.168
   * - ff_n40C_1v95
     - 1.822 / 2.022 / 2.349
     - 0.527
     - 1.110, 0.201
     - 0.953, 0.086

Detailed routing started with 1,811 of global-route overflow and clk_core at -1.93 ns, which is short of the
flow's rule of no overflow and timing nearly met. It was started anyway, because the overflow is spread over
tiles of one track each in the solver and route-2 showed the router clearing most of such overflow, and
because no change left in this session could bring the solver's overflow to zero.

Detailed route
--------------

``make route THREADS=7`` ran the router on the saved guides. Markers after each pass, against run route-2:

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
   * - route-2
     - 125,296
     - 83,230
     - 77,868
     - 26,168
     - 15,379
     - 12,448
     - 11,268
     - 10,345
     - not run
     - not run
     - not run
     - not run
     - not run

After pass 4 the 5,107 markers lay in the solver (x 2,000 to 3,000 um, y 500 to 1,250 um, 1,076 of them in one
250 um tile), 3,698 shorts and 1,393 spacing markers, 3,428 of them on met1. None lay at ``u_wgt``'s corner, where
route-2 had 3,207. The first passes took about 7 minutes each on 7 threads, passes 8 to 12 took 4 to 6 minutes, and pass 13
took about 27 minutes, most of it on one thread, for 342 markers. The last passes are bound by a few crowded
tiles in the solver.

With ``route_end_iteration`` at 15 the stage would have gone on for two more such passes, and its antenna rounds
used the same limit, so each round's route would have gone back over the same tiles for up to sixteen passes
before the database was first written. The run was stopped in pass 14. Commit 3d2f977 stops the route after pass
12, saves ``7_route_unrepaired.odb`` before the antenna rounds and gives those rounds and the ECO's route three
and five passes. The route was started again from the same global route with that flow (run route-3b, ``make -o
build/route/6_grt.odb route THREADS=7``). At the same thread count its first pass gave the same 127,614 markers.

Run route-3b did not finish: its build folder was on a machine that was replaced while it routed, and nothing of
it was kept. Run route-4 rebuilt the design from an empty build folder.
