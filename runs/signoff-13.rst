Run signoff-13: the solver with 18-bit registers, through the whole flow (under way as signoff-13b)
===================================================================================================

The RTL of commit 80996a5 (the weight solver's 18-bit registers, 13-bit fraction and 512-entry reciprocal
table, with the earlier sample-time wrap, group slot and crossing mends) through the flow of commit f088236
(routability target 1.30), ``make grt THREADS=5`` in a build folder of its own, then the route stage at
``ROUTE_THREADS=14``. Figures from ``build/synth/synth.log``, ``build/floorplan/floorplan.log``,
``build/place/place.log``, ``build/cts/cts.log``, ``build/route/grt.log`` and ``build/route/route.log``; run
signoff-12 (the same flow on the 14-bit solver) is the comparison.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-13
   * - cells in all; the solver; one lane; the reciprocal table
     - 119,325; 21,056 without its lanes; 8,775; 275
     - 135,013; 25,589 without its lanes; 13,996; 1,039
   * - logic cells, buffers and ties aside (sign-off size check, bar 117,000)
     - passed (run signoff-10b on the same RTL but the FSM attribute)
     - 129,060 (failed; ``signoff run --only size``)
   * - core (um), utilization at the floorplan
     - 3,145.94 x 2,097.12 (raised for the snapshot column)
     - 3,175.38 x 2,118.88, 45%

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-13
   * - routability rounds; weighted congestion kept
     - 8; 1.255 (target reached)
     - 11; 1.313, the lowest of the rounds (1.30 not reached)
   * - wire at the end of global placement (HPWL)
     - 8.1 m
     - 10.5 m
   * - repair_design at placement: buffers inserted in nets
     - not recorded
     - 10,453 in 8,620 nets (9,706 slew and 1,882 capacitance violations)
   * - placement: clk_core WNS, TNS, failing
     - -0.367, -3.72, 38
     - -0.269, -10.67, 115
   * - tree stage: clk_core WNS, TNS, failing; clk_dec; hold
     - -0.029, -0.10, 7; met; +0.097
     - -0.141, -0.53, 8; -0.131 at 1 (``llr_data[21]``); +0.092
   * - clk_core latest sink after the tree's padding
     - not recorded
     - 4.565 ns
   * - stage times: placement, tree (s)
     - 1,356, 1,432
     - 2,021, 1,412

Large buffers at placement. The placed database of signoff-12 held 3,081 ``buf_16`` and 1,539 ``buf_12`` from
repair_design, 2,986 of them on nets that reach the solver, up to 63 in one 100 um square; signoff-13's holds
4,814 and 2,124 (4,986 on solver nets), up to 65 in one square; signoff-9's (the placement under signoff-10, whose
detailed route reached 414 markers) 2,164 and 1,273, up to 66. A placement of signoff-13's netlist with
``buf_12`` and ``buf_16`` kept out of repair_design put 7,538 ``clkbuf_16`` in their place (up to 70 in one
square), so that change was dropped. Large repeaters are as dense in the placement that routed as in those that
did not, so they alone do not explain signoff-11's markers.

Density and padding. A placement at ``place_density`` 0.44 (target 1.30) stopped its routability loop after three
rounds without improvement at 1.354, above the 1.313 of 0.50, and was stopped before its global route. One with
two sites of solver padding (``unit_padding_sites`` 2) gave the same routability rounds, figure for figure, as
signoff-13's, and was stopped.

Global route. The global-route stage of signoff-13 (after the tree) overflowed by 5,490 after its first route,
with 58.8% of the routing capacity used and 18.6 m of wire (signoff-12: 50, 39.2%, 12.5 m; signoff-10's layout:
10.9 m), in the north of the logic between ``u_est`` and ``u_wgt`` where the eleven routability rounds had spread
the solver. The stage was stopped: no detailed route converges from there.

Placements of the same netlist
------------------------------

Each from signoff-13's floorplan and supplies (place-13f from the floorplan at 46% utilization, whose die is
signoff-12's), ``make place THREADS=5`` with the settings shown, then a global route of the placed database (``global_route`` with the flow's layer adjustments and ten congestion iterations,
before the tree). The overflow is the sum over the congestion report's regions.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Routability rounds; congestion kept
     - Wire after placement (HPWL)
     - Placement: clk_core WNS, TNS, failing
     - Overflow of the global route
   * - signoff-13
     - target 1.30
     - 11; 1.313
     - 12.0 m
     - -0.269, -10.67, 115
     - 3,382 in 3,034 regions (5,389 after the tree)
   * - place-13a
     - target 1.45
     - 3; 1.428
     - 8.4 m
     - -0.170, -2.86, 51
     - 2,247 in 1,869 regions
   * - place-13b
     - no routability rounds
     - none
     - 6.7 m
     - -0.263, -2.92, 39
     - 47,913 in 10,429 regions
   * - place-13c
     - target 1.40
     - 5; 1.387
     - 10.2 m
     - -0.515, -4.89, 75
     - 866 in 813 regions
   * - place-13d
     - target 1.45, soft blockage at 40% over (2,000, 450) to (2,800, 1,250) um
     - 3; 1.362
     - 8.7 m
     - -0.425, -25.40, 182
     - 850 in 762 regions
   * - place-13e
     - target 1.45, the same blockage at 30%
     - 3; 1.385
     - 8.7 m
     - -0.187, -7.40, 121
     - 1,129 in 1,028 regions
   * - place-13f (46% floorplan)
     - target 1.40
     - 5; 1.380
     - 10.2 m
     - -0.167, -1.81, 40
     - 371 in 353 regions
   * - place-13g (46% floorplan)
     - target 1.40, density 0.40
     - 3; 1.355
     - 9.1 m
     - -0.502, -12.04, 124
     - 20 in 20 regions
   * - place-13h (46% floorplan)
     - target 1.40, soft blockage at 40% over (2,000, 450) to (2,800, 1,250) um
     - 3; 1.344
     - 8.6 m
     - -0.542, -14.27, 112
     - 427 in 409 regions
   * - signoff-12 (14-bit solver)
     - target 1.30
     - 8; 1.255
     - 8.2 m
     - -0.367, -3.72, 38
     - 3 in 3 regions (6 after the tree)

The global routes of placed databases route the gated clk_core net (20,409 pins) as one net; on the placements
of signoff-12 and signoff-13 they gave 3 and 3,382 against 6 and 5,389 after the tree, so they rank placements
as the global-route stage does. With three rounds (place-13a) the
overflow lies in the solver, at x = 2,000 to 2,800 um and y = 500 to 1,200 um, where the solver's 59,000
instances (40% of the design's, repair buffers included) are densest; the 18-bit register file's read crossbars
need 29% more wires than the 14-bit ones. Five rounds (place-13c) or a soft blockage over that area (place-13d)
spread it and leave about 850, at the cost of 0.25 ns of placement setup.

Decision: density 0.40 with target 1.40 (place-13g) leaves 20 overflow, the level of signoff-11 and signoff-12,
against 371 at 0.50; its placement setup (-0.502 ns, TNS -12.0) is left to the later stages' repairs. The layout
goes on from that placement as run signoff-13b (commit of this record's decision: ``flow/config.tcl`` with
``place_density`` 0.40, ``place_routability_target`` 1.40 and ``target_utilization`` 0.46), ``make grt
THREADS=5``.

Run signoff-13b
---------------

``make grt THREADS=5`` at commit 1240f8a from place-13g's placement, then ``make route THREADS=5
ROUTE_THREADS=14``. Figures from ``build/cts/cts.log`` and ``build/route/grt.log``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-13b
   * - tree stage: clk_core WNS, TNS, failing; hold
     - -0.029, -0.10, 7; +0.097
     - -0.107, -0.23, 3; +0.099 (clk_dec +0.029)
   * - global route: share of capacity used; overflow after the first route, after balancing the trees, at the
       end of the stage
     - 39.2%; 50, not recorded, 55
     - 44.8%; 85 (45 in the congestion report's regions), 53, 55
   * - wire after the first global route
     - 12.5 m
     - 14.4 m
   * - global-route stage: clk_core WNS, TNS, failing; clk_dec; hold
     - -0.892, -22.2, 152; met; +0.085
     - -1.315, -187.8, 563; -0.100 at 4; +0.097
   * - antenna nets on the global routes before repair
     - 2,281
     - 2,498
   * - stage times: tree, global route (s)
     - 1,432, 2,770
     - 1,122, 3,979

The global-route stage's worst paths all start at ``u_solver/scan_bank[1]_reg`` and end at
``u_solver/scan_size[*]_reg`` (-1.315 ns): the scan unit reads a weight through the register file's bank and
beam multiplexer and forms the larger magnitude of its two 18-bit parts in one cycle, a negation and a
comparison that the 14-bit solver did in four fewer bits. Before repair the stage read -2.892 ns at 2,789
endpoints.

The route stage (``ROUTE_THREADS=14``) repaired on the final global routes to clk_core -0.423 ns (TNS -12.6 at 81
endpoints; the worst now ``u_correlator/metric[0][1]_reg``), clk_dec +0.018 ns and hold +0.100 ns at
ss_100C_1v60 and ff_n40C_1v95, and its antenna step left 1 of 2,498 nets (878 and 964 s). Its detailed route
started at 16:24 UTC and ended pass 0 with 247,130 markers (signoff-10: 160,324, signoff-11: 163,525, signoff-12:
149,194) in 9 min 28 s. Whether it converges is not known at the commit of this record; the route stage runs on
beyond it.
