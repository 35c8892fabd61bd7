Run signoff-11: the present RTL with rows in the north band, through the whole flow
===================================================================================

The layout that takes the changes found on run signoff-10's layout: the band of the north RAMs keeps its rows
(commit a3a14d3, run record grt-N1), ``u_solver.norm_length1`` is kept as a plain register (``fsm_encoding =
"none"``, commit a3a14d3), and the global-route stage names its congestion reports (commit 48e43a4). The build
runs from an empty build folder.

Placement
---------

``make place THREADS=8`` at commit a3a14d3 synthesized 119,318 cells (119,103 in run signoff-9; the register
that Yosys no longer recodes brings the difference) and cut 38 rows at the column's channels. Global placement's
routability loop did not settle:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9 (band blocked)
     - grt-N1 (band open)
     - a3a14d3, default target 1.01
     - target 1.30
     - target 1.35
   * - routability rounds; weighted congestion of the last
     - 7; 1.344 (best 1.262)
     - 7; 1.352 (best 1.310)
     - 18; 1.199 (best 1.190)
     - 8; 1.255
     - 3; 1.343
   * - wirelength at the end of global placement
     - 5.95 m
     - 5.90 m
     - 12.71 m
     - about 8.1 m
     - 5.70 m
   * - repair_design: area, buffers
     - +4.9%, 6,451
     - +4.7%, 6,082
     - +7.8%, 9,531
     - +6.2%, 7,656
     - +4.6%, 6,061
   * - clk_core WNS before repair_timing
     - -2.470
     - -2.552
     - -7.312 (TNS -6,549.5 at 4,264)
     - -3.559
     - -2.127
   * - clk_core after the stage: WNS, TNS, failing
     - -0.187, -5.07, 69
     - -0.171, -1.64, 23
     - stopped in repair_timing
     - -0.367, -3.72, 38
     - -0.394, -5.23, 54

With OpenROAD's default target the loop kept finding small improvements, so it ran eighteen rounds instead of
stopping after three rounds without one, as in signoff-9 and grt-N1; the cell inflation grew with each round, and
the placement that the loop returned held twice the wire. Global placement repeated this exactly at 6, 7 and 8
threads (``make place`` stopped in global placement at 6 and 7), so the netlist, not the thread count, set the
course. The run at 8 threads was stopped in repair_timing. Its logs were overwritten by the next attempt; the
figures in its column were read from them while it ran.

Commit 4c6a017 gives the loop a target (``place_routability_target`` in ``flow/config.tcl``): at 1.35 it stops
after the third round, at 1.30 after the eighth. The two ran side by side (``make place`` at 8 and at 6 threads).
The target of 1.35 was taken: its placement holds the least wire of all five and the least repair area, at about
the same setup after placement. Its build continues at ``THREADS=6`` (the flow files of 4c6a017 in a checkout of
a3a14d3).

Floorplan check on that placement: every item passed (``flow/check_floorplan.tcl``). On a copy with one
``u_regs`` cell moved into the halo of ``u_wgt`` and one onto the blocked channel north of the column
(``tests/floorplan/bad_band.tcl``), it failed on exactly those two cells. The placement checks
(``flow/check_place.tcl``) passed.

Clock tree and global route
---------------------------

``make grt THREADS=6`` went on from that placement. Figures from ``build/cts/cts.log``, ``build/route/grt.log``,
``build/route/route.log`` and the reports beside them; run signoff-9 (band blocked) is the comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - signoff-11
   * - tree stage: clk_core WNS, TNS, failing; hold
     - -0.008, -0.02, 4; +0.098
     - -0.322, -1.36, 11; +0.099
   * - global route: overflow after the first route, at the end of the stage
     - 18, 52
     - 29, 37
   * - global-route stage: clk_core WNS, TNS, failing; hold
     - -1.091, -21.2, 134; +0.088
     - -1.052, -21.1, 144; +0.095
   * - route stage's repair on the final global routes: clk_core WNS, TNS, failing; hold
     - -0.365, -1.12, 23; +0.105
     - -0.025, -0.08, 10; +0.100
   * - antenna nets on the global routes, before and after repair
     - 1,761, 4
     - 1,528, 4

The tree stage's worst path (``u_correlator/corr_beam[1]_reg`` to ``metric[1][12]_reg``, -0.322 ns) ran through
eleven ``buf_1`` rebuffers in series (1.9 ns) that the stage's own setup repair had strung, and three ``clkbuf_16``
wire repeaters (1.1 ns). The database after the tree holds that one chain of eleven and one of two; after the
global-route stage the longest is five. The global-route stage's worst path is a ``u_solver`` lane accumulator into
``complex_im[0][137]_reg``, whose last gate (``o21ai_1``) drives 81 fF with 2.46 ns of slew at ss_100C_1v60. Of
the 37 overflowing gcells, 27 are on met3; the congestion report names five ``u_solver`` gcells near x = 2,035 to
2,090 um and at x = 2,415 um, and two at the RAMs' read ports.

Every clk_core endpoint was within 25 ps of met on the final global routes, and the overflow was the least of any
run of this floorplan, so the detailed route went ahead: ``make route THREADS=6 ROUTE_THREADS=14``.

Detailed route
--------------

Markers after the router's passes (``build/route/route.log``), against run signoff-10's:

========== ======= ======= ======= ====== ====== ====== ====== ====== ======
pass       0       1       2       3      4      5      6      7      8
========== ======= ======= ======= ====== ====== ====== ====== ====== ======
signoff-10 160,324 106,923 100,979 31,060 13,431 7,533  5,877  4,443  3,251
signoff-11 163,525 116,421 110,700 44,787 28,802 22,854 20,591 18,797 16,986
========== ======= ======= ======= ====== ====== ====== ====== ====== ======

The marker report after pass 8 (``build/route/reports/drc.rpt-8.rpt``, 12,982 markers: 10,000 shorts, 2,953
spacing; 8,521 on met1, 3,592 on met2) puts 9,931 of them in a strip of ``u_solver`` from x = 2,000 to 2,100 um
and y = 700 to 1,100 um, beside the patch at x = 2,002 to 2,062 um where run signoff-10 left 345 of its 414.
That strip is not denser than the rest of the solver (41 to 56% of its area in cells, 0.11 to 0.18 signal pins
per um2, against up to 0.25 elsewhere), but it holds 237 of the design's 2,452 ``wire`` and ``load_slew``
repeaters of size 12 and 16 (from a read of ``build/route/6_grt.odb``). They belong to 173 nets whose drivers
stand in two clusters of ``u_solver`` decode gates, at about (2,170 to 2,220, 1,200) um and (2,845 to 2,925,
760) um. Three of them, traced through their repeaters: ``u_solver/_20904_`` (``nand2_8``) drives 39 ``o21ai``
inputs across x = 1,679 to 2,365 um through 6 buffers, ``_20929_`` 39 loads over the same span through 7, and
``_30887_`` 38 ``a21oi_1`` inputs through 5. The solver's wide selects thus run as parallel repeater trees
through one corridor, and the markers stand where those trees cross. That this is the cause is likely and not
yet shown: no run has changed it.

Pass 9 ended at 15,702 markers, 8% fewer than pass 8, and at that pace pass 12 would have ended above 12,000, against
414 for signoff-10. The route stage was stopped in pass 10, so it saved no detailed routes; ``build/route/6_grt.odb``
and the reports above stay in signoff-11's build folder.

Decision: the routability loop's target goes to 1.30 (commit of this record), which stopped the loop after eight
rounds at 1.255 on this netlist, near signoff-10's 1.262, and gave clk_core -0.367 ns after placement (place-11b).
The solver corridor is what the routability rounds spread: with three rounds it kept its congestion. The whole flow
runs again as run signoff-12 at eight threads, with ``ROUTE_THREADS=14``.
