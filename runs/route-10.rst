Route 10: the whole flow again from an empty build folder, and the ECO with larger buffers
=========================================================================================

Run route-10 is ``make route THREADS=14`` in an empty build folder on a new machine (the build cache of route-9 was
gone with the old one), with the scripts of commit ee219ef for every stage up to routing, the same as route-9's
(commit b84117e). A ``make signoff THREADS=14`` started when it ended, with the ECO stage of commit 6e98b0e (run
eco-10, below). A ``signoff run --only lock,design,bench,coverage,mutants,size`` at one job (``-j 1``, out folder
``build/signoff/rtl10``) ran beside the placement and clock-tree stages; apart from it the runs were the only load
on the machine's fifteen cores.

Stages
------

Figures from the stage logs of this run (``build/*/*.log``); timing is the flow's own report, over all corners,
setup at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - clk_core setup WNS (ns), TNS (ns), endpoints
     - Hold WNS (ns)
     - Other
   * - placement
     - 1,520
     - -0.036, -0.159, 8 (global-route estimate)
     - not timed (ideal clocks)
     - design area 3,261,855 um2, 49% utilization
   * - clock tree
     - 1,043
     - -0.017, -0.017, 1
     - +0.071
     - 3,321,818 um2, 50%
   * - global route
     - 1,708
     - -3.377, -77.112, 236 (after repair and reroute)
     - -0.034
     - overflow 4,137 (met1 48, met2 2,769, met3 128, met4 1,192); 13,812,585 um of wire; 3,337,241 um2
   * - route
     - 4,748
     - -1.452, -148.436, 395 (extracted)
     - -0.117 (89 endpoints, TNS -3.661)
     - 470 router markers; 1,880 antenna nets; 3,340,875 um2

Placement and clock tree gave route-9's figures to the last digit. The global-route stage did not: its repair and
reroute ended at -3.377 ns on 236 endpoints and an overflow of 4,137, where route-9's ended at -3.667 ns on 478 and
3,967, from the same database and thread count; the stage is not repeatable at fourteen threads here, and the
stages after it differ from route-9's accordingly. The stage times are longer than route-9's by 100 to 250 s before
the route, where the sign-off run at one job shared the machine.

The route stage repaired timing on the global routes (clk_core -0.173 ns at 8 endpoints, hold +0.101 ns, 178 s),
put jumpers on the antenna nets of the global routes (2,573 to 1,771) and took 4,545 s in the detailed route
through its passes (route-9: 4,950 s); the last passes read 2,792 2,009 1,008 548 470 markers. Its setup report
(``build/route/reports/max_clk_core.txt``) starts the worst paths at the solver's ``accumulate_init_code``
registers as in route-9, and ends them at ``init_im`` registers; on the worst one a ``nor3_4`` rises with a 1.40 ns
slew into 0.086 pF::

     1    0.086    1.399    1.413   18.506 ^ u_solver/_40405_/Y (sky130_fd_sc_hd__nor3_4)
     1    0.064    0.306    0.455   18.961 v u_solver/_40406_/Y (sky130_fd_sc_hd__nor2_8)
                                    -1.452   slack (VIOLATED)

The sign-off run beside the stages (commit ee219ef, RTL unchanged since the freeze): lock, design, bench (18 of
18), coverage (lines 98.9%, branches 97.3% by the design's own bench) and mutants passed; size is open as in the
pending list (137,370 synthesised cells, the signoff figure 1.3737e+05, against at most 117,000).

Run eco-10: the ECO of route-10
-------------------------------

The ECO stage of commit 6e98b0e keeps ``buf_1``, ``buf_2``, ``clkbuf_1`` and ``clkbuf_2`` out of the slew and setup
repairs (``eco_small_buffers`` in ``flow/config.tcl``), because eco-9's worst paths after the reroute ran through
minimum-size load-splitting buffers. It extracted the three corners (154 s) and made its edit in 341 s:

- 1,880 antenna nets on the detailed routes, diodes in 171 s;
- ``repair_design``: 285 cells resized, 48 buffers on 414 nets; the timer's counts of slew and capacitance
  violations over all corners 1,918 and 333 before, 426 and 60 after;
- setup at ss_100C_1v60 -1.456 ns at 383 endpoints to -0.423 ns at 5 (TNS -1.378): 426 cells resized, 21 buffers
  to split loads, 80 pin swaps;
- hold from -0.725 ns (ss_100C_1v60, ``u_covariance/held[1][93]_reg/SCD``), -0.234 ns (tt_025C_1v80) and
  -0.117 ns (ff_n40C_1v95) to +0.116, +0.108 and +0.101 ns;
- 9,736 cells added, 5,166 nets touched, 1,993 wires removed; 15,916 nets to reroute, 138,842 held.

The 69 new buffers (``build/eco/reports/new_buffers.txt``) are ``buf_4`` to ``buf_16`` and ``clkbuf_4``; the timer
gave their outputs at most 0.162 ns of slew (mean 0.083 ns) in the edit session.

Each of the three repairs printed ``EST-0027 no estimated parasitics. Using wire load models.``, and the setup
repair printed ``RSZ-0075 makeBufferedNet failed`` 758 times. The edit session reads the routed SPEF and has no
estimated parasitics: a net that a repair creates or changes loses its SPEF parasitics and gets no wire at all, and
the rebuffering move has no Steiner tree to work on, so that only sizing, pin swaps and load splitting act. This
is the cause that run record Route 9 supposed for eco-9's slow split buffers, now read from the log; keeping the
smallest buffers out treats its effect, not its cause.

The reroute (``build/eco/eco_route.log``, the make log): the held route of the 15,916 nets (guides for 15,577 from
their old wiring, 339 from the incremental global route) took 3,777 s and left 4,045 markers (passes 105,525
55,243 52,033 22,940 14,871 11,388 9,486 8,623 7,673 6,572 5,129 4,461 4,045); after the load 319 nets broke an
antenna rule; the router's passes over the whole database took the markers from 1,958 (incremental pass) to 1,365
1,197 1,115 1,076 1,038 1,008 993 912 867 782 754 (1,974 s). The stage's own report on each corner's extraction of
the result (``build/eco/reports/slack.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (before the ECO)
     - eco-10
     - eco-9 (route-9's routes, commit 918bccc)
   * - Router markers
     - 470
     - 754
     - 584
   * - Antenna nets
     - 1,880
     - 317
     - 314
   * - clk_core setup, ss_100C_1v60
     - -1.452 ns, 395 endpoints, TNS -148.4
     - -0.821 ns, 165 endpoints, TNS -24.7
     - -5.506 ns, 144 endpoints, TNS -105.0
   * - Hold
     - -0.117 ns
     - +0.055 ns (met at every corner)
     - +0.081 ns

No path of the report's five passes a new buffer. The worst path starts at ``u_solver/accumulate_init_code[0][0]_reg``
and ends at ``u_solver/init_im[27]_reg`` as before the ECO; its largest step is the same ``nor3_4`` as in route-10,
rising with a 1.40 ns slew into 0.087 pF, which the repair could not size up (it is the largest NOR3)::

     1    0.087    1.404    1.339   17.902 ^ u_solver/_40405_/Y (sky130_fd_sc_hd__nor3_4)
                                    -0.821   slack (VIOLATED)

Route-10 and route-9 differ in their routes, so eco-10 against eco-9 is no test of the buffer setting alone; the
setup after the reroute is the best of the ECO runs so far (signoff-6, after eco-3: -2.765 ns). The final stage
(22 s) counted 154,412 core cells, 7 macros, 64,839 taps, 9,397 diodes, 267,350 decap and 92,493 fill cells.

Study: parasitics of the ECO's new nets
---------------------------------------

``runs/eco-10-study.tcl`` (one thread, beside the held route) loads route-10's database and the ECO's SPEF of each
corner, and runs the setup repair of the stage (without the diodes and ``repair_design``), in three variants:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - ``estimate_parasitics -placement`` before the SPEF, wiring intact
     - setup before the repair -1.452 ns on 395 endpoints, as with the SPEF alone, so the SPEF still governs the
       nets it names. ``repair_timing`` takes a wired design as routed and switches to global-route trees, and
       stopped with ``RSZ-0074 Failed to build tree from global routes`` on ``u_solver/_08164_``
   * - as above, with that net's wiring removed (as the antenna repair removes the wiring of the nets it changes,
       so that the stage's database is no longer taken as routed)
     - the repair works on placement estimates and stopped with ``GRT-0703 No segment was found in the routing
       that connects to the pin position`` from the incremental global route
   * - as above, without the incremental global route
     - no EST-0027 and no RSZ-0075; -1.452 to -0.390 ns at 3 endpoints (TNS -0.610): 19 buffers removed, 191
       cells resized, 45 buffers put in by rebuffering, 44 pin swaps. The new buffers' output slews as timed:
       up to 0.545 ns, mean 0.243 ns (``buf_6`` to ``buf_16``), against eco-10's 0.162 and 0.083 ns: the new nets
       now carry estimated wire

Run eco-11's edit (study)
-------------------------

``runs/eco-11-edit.patch`` changes ``flow/eco.tcl`` so: the SPEF is read at the start for the report before the
edits; after the antenna repair the stage estimates placement parasitics and reads the SPEF again (estimated before
the antenna repair, ``repair_design`` stopped with ``EST-0104 inconsistent parasitics state`` in a first try); no
incremental global route runs during the repairs, and the stage stops if every net is still wired at that point;
after the edits a global route of the whole design gives the guides, and the stage stops if it changed any wire.
It ran once, as ``THREADS=1 openroad -no_init -exit -threads 1 flow/eco.tcl`` in a worktree of commit 76e9594 with
the patch applied and route-10's ``build/route`` and the ECO's SPEF files linked in, beside the sign-off run:

- no ``EST-0027`` and no ``RSZ-0075`` in its log;
- ``repair_design``: 276 cells resized, 53 buffers on 411 nets (slew and capacitance counts 1,918 and 333 to 390
  and 55);
- setup -1.452 to -0.546 ns at 2 endpoints (TNS -0.580): 18 buffers removed, 169 cells resized, 44 buffers put in,
  40 pin swaps; 281 hold buffers, hold +0.116, +0.101 and +0.101 ns;
- 100 new buffers with output slews up to 0.552 ns as timed (eco-10's: 0.162 ns), 9,757 cells added, 4,832 nets
  touched, 1,627 wires removed;
- 149,947 nets kept their wiring through the global route for guides; the edit took 4,045 s on one thread, most of
  it in that global route;
- ``flow/eco_hold.py hold`` and ``guides`` on its output: 15,588 nets to route, 139,191 held, guides for 15,210
  from their old wiring and 378 from the global route, none without.

Its reroute was not run, so the change is not in the flow; the next run of the ECO stage should take it and judge
it by the setup after the reroute.
