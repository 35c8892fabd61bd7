Runs
====

Every run that decided something has a short record in this folder. The table lists the runs of the
flow with the stage they reached. Figures come from the reports of the run named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - model-group-covariance
     - 482d348
     - reference model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - model-group-covariance.rst
   * - bench-1
     - 3f77709
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-1.rst
   * - synth-1
     - 675038c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,026,618 (cells)
     - synth-1.rst
   * - place-1
     - 70077ab
     - detailed placement
     - -22.65
     - -14,839
     - not run
     - not run
     - not run
     - 925,114 (cells)
     - place-1.rst
   * - place-2
     - 6daf348
     - detailed placement
     - -7.73
     - -9,322
     - not run
     - not run
     - not run
     - 1,018,688 (cells)
     - place-2.rst
   * - ci-1
     - 8b4a91e
     - placement (CI)
     - -7.73
     - -9,322
     - not run
     - not run
     - not run
     - 1,018,688 (cells)
     - ci-1.rst
   * - synth-2
     - 3cf6b24
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,154,552 (cells)
     - synth-2.rst
   * - place-3
     - 02c3c47
     - detailed placement
     - -0.78
     - -375
     - not run
     - not run
     - not run
     - 1,154,552 (cells)
     - place-3.rst
   * - place-4
     - b3c76cb
     - detailed placement
     - -0.05
     - -0.20
     - not run
     - not run
     - not run
     - 1,121,840 (cells)
     - place-4.rst
   * - scan-1
     - 536e096
     - detailed placement, scan chains
     - -0.74
     - -381
     - not run
     - not run
     - not run
     - 1,154,552 (cells)
     - scan-1.rst
   * - backend-1
     - 190d651
     - GDS, route not clean
     - -13.22
     - -6,368
     - -0.498
     - 47,160
     - 384,903
     - 3,278,239 (design)
     - backend-1.rst
   * - place-5
     - 7e9fd9d
     - global route (study)
     - -0.07
     - n/a
     - not run
     - 1,599
     - not run
     - n/a
     - place-5.rst
   * - cts-2
     - 19cd32a
     - clock tree (study)
     - -0.54
     - -1.09
     - +0.095
     - not run
     - not run
     - 3,320,938 (design)
     - cts-2.rst
   * - route-1
     - 6c883ef
     - detailed route (running at this commit)
     - -3.52 (global route)
     - -27.3 (global route)
     - +0.027 (global route)
     - 2,206
     - 10,345 after pass 8 of 13
     - 3,331,207 (design)
     - route-1.rst
   * - rtl-1
     - 285e7cf
     - synthesis (rtl check)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,127,715 (cells)
     - rtl-1.rst
   * - cts-3
     - 7e5b877
     - clock tree (study)
     - -0.20
     - -0.44
     - +0.100
     - not run
     - not run
     - 3,245,872 (design)
     - cts-3.rst
   * - place-6
     - 86b61c3
     - global route (study)
     - -0.415 (global route)
     - -12.3 (global route)
     - +0.081 (global route)
     - 525
     - not run
     - 3,330,089 (design)
     - place-6.rst
   * - route-2
     - 9a07233
     - GDS, hand-off views, full sign-off run
     - -4.364
     - -74.4
     - -0.094 (hold), -0.140 (removal)
     - 2,206 (global route)
     - 10,345 router markers; 1,370 deck markers
     - 3,331,207 (design)
     - route-2.rst
   * - place-7
     - 02f14f6
     - global route (study)
     - -4.787 (global route)
     - -65.9 (global route)
     - -0.655 (global route)
     - 2,389
     - not run
     - n/a
     - place-7.rst
   * - eco-1
     - 82975e0
     - ECO on route-2 (study, routing at this commit)
     - -1.504 (estimated, recovery)
     - n/a
     - +0.100 (estimated)
     - n/a
     - 92,701 after pass 5 (running)
     - n/a
     - eco-1.rst
   * - clk-4
     - 02f14f6 (database of place-7)
     - clock trees at global route (study)
     - -4.787 (global route)
     - -65.9 (global route)
     - -0.655 (global route)
     - 2,389
     - not run
     - n/a
     - clk-4.rst
   * - route-3
     - a26bf71, 3d2f977 (route)
     - detailed route, stopped in pass 14; its second route was lost with its machine
     - -1.929 (global route)
     - -65.3 (global route)
     - +0.031 (global route)
     - 1,811
     - 380 router markers after pass 12, 342 after pass 13
     - n/a
     - route-3.rst
   * - mut-3
     - 3e27d72
     - RTL bench, mutants and coverage with the two mutant benches
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests/README.rst (Mutant benches)
   * - route-4
     - 5642339 (route stage), a0c44c2 (earlier stages)
     - detailed route (13 passes); stopped in the first antenna round
     - -0.944 (extracted, before antenna rounds)
     - -51.8
     - -0.074
     - 2,040 first, 1,966 after repair
     - 375 router markers after pass 12
     - 3,306,987
     - route-4.rst
   * - signoff-4
     - b167e18 (final, GDS, hand-off, sign-off); routes of route-4
     - full sign-off run on route-4's detailed routes, no antenna round and no ECO
     - -0.944 (sign-off, ss_100C_1v60)
     - -51.8
     - -0.074 (ff_n40C_1v95)
     - n/a
     - 356 router markers, 73 deck markers, 25 LVS shorts, 2,051 antenna nets
     - 3,306,987
     - signoff-4.rst
   * - route-5
     - b167e18 (global route and route), tree database of route-4
     - detailed route, stopped in pass 2
     - -0.374 (global route, second repair)
     - -0.374
     - +0.100 (global route)
     - 237 first, 225 after repair
     - 172,108 router markers after pass 1
     - 3,301,734
     - route-5.rst
   * - place-8
     - b194574 (floorplan), THREADS=6
     - global route (study of the RAM pin-edge alignment)
     - -2.853 (global route)
     - -226.5 (global route)
     - -0.722 (global route)
     - 4,295 first, 3,897 after repair
     - not run
     - n/a
     - place-8.rst
   * - cts-4
     - b194574 with the leaf halving of 8cad65f, THREADS=6, placement of place-8
     - global route (study of the clock leaves)
     - -1.125 (global route)
     - -44.8 (global route)
     - -0.007 (global route)
     - 4,331 first, 3,951 after repair
     - not run
     - n/a
     - cts-4.rst
   * - route-6
     - 8cad65f, THREADS=8 (project build folder)
     - global route (the route stage starts from here)
     - -1.125 (global route)
     - -44.8 (global route)
     - -0.007 (global route)
     - 4,331 first, 3,951 after repair
     - not run
     - n/a
     - route-7.rst
   * - route-7
     - 3373422 (route stage), global routes of cts-4
     - detailed route, stopped after its first pass; three one-pass variants of the antenna step
     - -0.198 (global route, second repair)
     - -0.437
     - +0.101 (global route)
     - incremental
     - 239,336 router markers after pass 0
     - n/a
     - route-7.rst
   * - route-8
     - a590242 (route stage), global routes of route-6, THREADS=8 (project build folder)
     - detailed route, thirteen passes, jumpers only on the global routes
     - -1.421 (extracted, ss_100C_1v60)
     - -110.7
     - -0.086 (ff_n40C_1v95)
     - n/a
     - 493 router markers, 1,870 antenna nets
     - n/a
     - route-8.rst
   * - eco-2
     - a590242 (ECO stage with antenna, design, setup and hold), routes of route-8
     - ECO that holds the routed nets and routes the 4,725 it changed; not taken further
     - +1.690 (extracted after the ECO; see record)
     - 0.000
     - -0.324 (642 endpoints)
     - n/a
     - 7,095 router markers, 151 antenna nets
     - n/a
     - route-8.rst
   * - signoff-5
     - 6c59d6f (ECO pass-through, final, GDS, hand-off, sign-off); routes of route-8
     - full sign-off run on route-8's detailed routes, no diodes and no ECO
     - -1.421 (sign-off, ss_100C_1v60)
     - -110.7
     - -0.731 (ss_100C_1v60, scan_in[1] port path)
     - n/a
     - 495 router markers, 77 deck markers, 23 LVS shorts and 88 RAM-edge faults, 1,870 antenna nets
     - 1,548,694 cells and 1,710,292 macros
     - signoff-5.rst
   * - eco-3
     - 248eba3 to ce771e2 (``eco_repairs`` antenna, design, setup and hold), routes of route-8
     - ECO with the held route and the hierarchical load; held nets over changed cells freed; not taken further
     - -2.765 (extracted after the load; -0.397 after the repairs, before the reroute)
     - -27.7
     - +0.076 (ff_n40C_1v95 after the load; +0.100 or more at every corner after the repairs)
     - n/a
     - 4,248 router markers, 278 antenna nets
     - n/a
     - eco-3.rst
   * - eco-4
     - as eco-3, no held net freed
     - held route of the same edit; stopped in its last pass
     - not loaded
     - n/a
     - not loaded
     - n/a
     - 5,198 router markers after pass 11
     - n/a
     - eco-3.rst
   * - eco-5
     - as eco-3, ``eco_repairs`` design, setup and hold
     - ECO of the timing repairs alone; not taken further
     - -2.982 (extracted after the load; -0.367 after the repairs)
     - -21.8
     - +0.060 (ff_n40C_1v95 after the load)
     - n/a
     - 3,487 router markers, 1,892 antenna nets
     - n/a
     - eco-3.rst
   * - eco-6
     - a44893f (study scripts); eco-3's edit, then b84117e's ECO edit step
     - router passes straight on eco-3's edited database (stopped in the first rip-up pass); the edit step with
       the test ports freed for ``repair_design``
     - not reached
     - n/a
     - n/a
     - n/a
     - 146,087 and 150,876 router markers after the incremental pass
     - n/a
     - eco-3.rst
   * - eco-7
     - b84117e, ``eco_repairs`` design, setup and hold, setup repair without gate cloning
     - second ECO round on signoff-6's ECO database, through the router passes; not taken further
     - -4.178 (extracted, ss_100C_1v60; -0.951 after the repairs)
     - -30.1
     - +0.099 (ff_n40C_1v95)
     - n/a
     - 861 router markers, 290 antenna nets
     - n/a
     - eco-7.rst
   * - eco-8
     - b84117e with the setup repair's ``-skip_gate_cloning``
     - ECO of route-8's routes; stopped in step 5 when its machine was replaced
     - -0.388 after the repairs (route-8's parasitics); not reached after the reroute
     - n/a
     - +0.100 after the repairs
     - n/a
     - 4,242 after the held route, 1,125 at the stop; 292 antenna nets
     - n/a
     - eco-7.rst
   * - signoff-6
     - 41d3cf0 (final, GDS, hand-off, sign-off); run eco-3's ECO of route-8's routes
     - sign-off of every layout check on the ECO's layout, the DRC deck in a run of its own
     - -2.765 (sign-off, ss_100C_1v60)
     - -27.8
     - +0.076 (ff_n40C_1v95; met at every corner)
     - n/a
     - 113 DRC markers (deck run on its own), 729 router markers, 109 LVS shorts and 10 RAM-edge faults, 278
       antenna nets
     - 1,576,775 cells and 1,710,292 macros
     - signoff-6.rst
   * - route-9
     - b84117e (stages up to routing), ``make signoff THREADS=14`` in an empty build folder
     - detailed route, thirteen passes
     - -1.667 (extracted, ss_100C_1v60)
     - -151.3
     - -0.114 (ff_n40C_1v95)
     - 3,967 (global route)
     - 337 router markers, 1,900 antenna nets
     - 3,337,143 (design area at global route)
     - route-9.rst
   * - eco-9
     - 918bccc (ECO without gate cloning), routes of route-9
     - ECO, router passes over the whole database (second attempt; the first stopped with signal 11 after its edit)
     - -5.506 (extracted, ss_100C_1v60; -0.402 after the repairs)
     - -105.0
     - +0.081
     - n/a
     - 584 router markers, 314 antenna nets
     - n/a
     - route-9.rst
   * - route-10
     - ee219ef (stages up to routing, as b84117e), ``make route THREADS=14`` in an empty build folder
     - detailed route; the global-route stage gave other figures than route-9's from the same inputs
     - -1.452 (extracted, ss_100C_1v60)
     - -148.4
     - -0.117 (ff_n40C_1v95)
     - 4,137 (global route)
     - 470 router markers, 1,880 antenna nets
     - 3,337,241 (design area at global route)
     - route-10.rst
   * - eco-10
     - 6e98b0e (ECO without ``buf_1``, ``buf_2``, ``clkbuf_1``, ``clkbuf_2`` in its slew and setup repairs), routes of
       route-10
     - ECO, router passes over the whole database
     - -0.821 (extracted, ss_100C_1v60; -0.423 after the repairs)
     - -24.7
     - +0.055 (stage report; sign-off -0.028 at tt_025C_1v80)
     - n/a
     - 754 router markers, 317 antenna nets
     - 3,370,107 (design area after the edit)
     - route-10.rst
   * - eco-11 (study)
     - 76e9594 with ``runs/eco-11-edit.patch``, one thread, route-10's routes
     - ECO edit step with placement estimates after the antenna repair, and the hold and guide steps; no reroute
     - -0.546 after the repairs
     - -0.580
     - +0.101 after the repairs
     - n/a
     - n/a
     - n/a
     - route-10.rst
   * - signoff-7
     - 6e98b0e (final, GDS, hand-off, sign-off); route-10 and eco-10
     - ``make signoff THREADS=14``: every check of the command; SIGNOFF FAIL (record), 21 passed, 8 open
     - -0.821 (sign-off, ss_100C_1v60)
     - -24.7
     - -0.028 (tt_025C_1v80, one endpoint)
     - n/a
     - 122 DRC markers, 712 router markers, 101 LVS shorts and 302 RAM-edge faults, 317 antenna nets
     - 1,578,700 (sign-off's cell_area_um2)
     - signoff-7.rst
   * - eco-11
     - 6877920 (ECO with placement estimates during its repairs, guides from a full global route), routes of route-10
     - ECO, router passes over the whole database
     - -9.121 (extracted, ss_100C_1v60; -0.546 after the repairs)
     - -108.4
     - +0.081 (stage report)
     - n/a
     - 728 router markers, 303 antenna nets
     - 3,370,090 (design area after the stage)
     - eco-11.rst
   * - cts-5a
     - b84117e with branch buffers, one thread (tree) and two (global route), placement of route-10
     - global route (study of the clock tree)
     - -4.616 (global route)
     - -212.2 (global route)
     - -0.297 (global route)
     - 4,014
     - not run
     - n/a
     - cts-5.rst
   * - cts-5b
     - as cts-5a with the four-way clk_core trunk
     - global route (study of the clock tree)
     - -1.934 (global route)
     - -77.9 (global route)
     - -0.179 (global route)
     - 4,053
     - not run
     - n/a
     - cts-5.rst
   * - cts-5c
     - as cts-5b with leaves of at most 28 sinks
     - clock tree (study)
     - -0.204 (tree stage)
     - -0.204 (tree stage)
     - +0.092 (tree stage)
     - n/a
     - not run
     - n/a
     - cts-5.rst
   * - cts-5d
     - as cts-5b with the balancing at global route (the flow of 9f46852), two threads
     - global route (study of the clock tree)
     - -1.765 (global route)
     - -90.1 (global route)
     - -0.045 (global route)
     - 4,109
     - not run
     - n/a
     - cts-5.rst
   * - route-11
     - 9f46852 (tree of run record Clock tree 5), THREADS=14, placement of route-10
     - detailed route (no ECO yet)
     - -1.578 (extracted, route stage)
     - -78.1
     - -0.035
     - 4,109 (global route)
     - 568 router markers
     - 3,334,920 (global route)
     - route-11.rst
   * - eco-12
     - de0dc00 (the ECO of 6877920 with the box guides of 26c11fb), routes of route-11
     - ECO, router passes over the whole database
     - -0.935 (extracted, ss_100C_1v60; -0.225 after the repairs)
     - -32.4
     - +0.091 (stage report)
     - n/a
     - 719 router markers, 299 antenna nets
     - 3,365,998 (design area after the stage)
     - eco-12.rst
   * - signoff-8
     - de0dc00, the layout of route-11 and eco-12, ``make signoff THREADS=14``
     - sign-off command (SIGNOFF OPEN) and own checks
     - -0.935 (ss_100C_1v60)
     - -32.4
     - +0.080 (met at every corner)
     - n/a
     - 287 DRC markers, 703 router markers, 64 LVS shorts and 590 RAM-edge faults, 299 antenna nets
     - 1,574,600 (sign-off's cell_area_um2)
     - signoff-8.rst
   * - place-9a
     - de0dc00 with the area ABC script on the solver's modules, THREADS=8 (study, one core)
     - placement
     - -3.011 (placement estimates)
     - -78.6
     - n/a
     - n/a
     - not run
     - 3,229,404 (design area after the stage)
     - place-9.rst
   * - place-9b
     - as place-9a, small buffers kept out of the setup repair
     - placement
     - -2.325 (placement estimates)
     - -37.5
     - n/a
     - n/a
     - not run
     - 3,228,230
     - place-9.rst
   * - place-9c
     - de0dc00 with ``map -D 6000`` for the whole design (study, one core)
     - placement
     - -0.352 (placement estimates)
     - -3.1
     - n/a
     - n/a
     - not run
     - 3,195,490
     - place-9.rst
   * - synth-3
     - 101bb20
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 114,233 logic cells
     - synth-3.rst
   * - place-10
     - 58bc768 (soft channel blockages, RTL of 9dbed22), THREADS=8
     - placement
     - -0.162 (placement estimates)
     - -1.8
     - n/a
     - n/a
     - not run
     - die 6,734,113
     - place-10.rst
   * - cts-6
     - as place-10
     - clock tree
     - -0.286 (placement estimates)
     - -0.8
     - met (placement estimates)
     - n/a
     - not run
     - die 6,734,113
     - place-10.rst
   * - grt-A2
     - f4fc02e, THREADS=7
     - stopped at placement (DPL-0033, taps under the channel blockages)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - grt-A3.rst
   * - grt-A3
     - 5cb50d2, THREADS=7
     - global route
     - -1.099 (global routes)
     - -29.2
     - +0.066
     - 22 after repair (4 gcells)
     - not run
     - die 6,734,113
     - grt-A3.rst
   * - grt-B3
     - as grt-A3, solver in a region
     - stopped in repair_design after 50 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - grt-A3.rst
   * - grt-C3
     - 43247b7, THREADS=7, grt-A3's placement
     - global route
     - -0.669 (global routes)
     - -14.7
     - +0.080
     - 0
     - not run
     - die 6,734,113
     - grt-A3.rst
   * - cts-E3
     - c63ea2c, THREADS=7, grt-A3's placement
     - global route
     - -0.448 (global routes)
     - -19.0
     - +0.096
     - 29 (2 gcells)
     - not run
     - die 6,734,113
     - grt-A3.rst
   * - grt-F3
     - 1dbfb9d, THREADS=7, grt-A3's placement
     - global route
     - -0.371 (global routes)
     - -22.0
     - +0.091
     - 34 (3 gcells)
     - not run
     - die 6,734,113
     - grt-A3.rst
   * - mutants-5
     - fb289c0
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24 of 30, 13 of 20 (main bench)
     - tests/README.rst
   * - cibench-1
     - 0db6532, -j 6
     - bench, coverage and mutants (the bench half of make ci), 790 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - coverage 98.9% lines, 97.2% branches; mutants as mutants-5
     - README.rst
   * - ciplace-1
     - 1e06d66, THREADS=8, fresh clone, empty HOME
     - global placement and its checks (the flow half of make ci), 401 s
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - die 6,734,113
     - README.rst
   * - cts-G3
     - as grt-F3 with the clk_core gate buffered, THREADS=7
     - clock tree
     - -0.044 (placement estimates)
     - -0.3
     - +0.099
     - n/a
     - not run
     - die 6,734,113
     - grt-A3.rst
   * - grt-H3
     - working tree of the commit after 515ae14 without the clk_core gate buffer, THREADS=7
     - global route and the route stage's repair alone
     - -0.267 (global routes, after the route stage's repair)
     - -2.2
     - +0.101
     - 0
     - not run
     - die 6,734,113
     - grt-A3.rst
   * - grt-A4
     - 7e45472
     - cts (global route stopped, RSZ-0074 and GRT-0228)
     - -0.044 (cts)
     - -0.262 (cts)
     - 0.099 (cts)
     - n/a
     - n/a
     - n/a
     - grt-A4.rst
   * - bench-24a
     - 8ad77fc
     - RTL bench (18 of 18, wrap and offsets runs pass, 713.3 kgps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - README.rst (What is closed and what is open)
   * - bench-25a
     - 420ff03
     - RTL bench (18 of 18, crossing run passes, 713.3 kgps); ``make regport`` PASS on the same commit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - README.rst (What is closed and what is open)
   * - grt-A6
     - 7e45472 RTL, flow of this record
     - global route and the route stage's repair alone
     - -0.332 (global routes, after the route stage's repair); -1.656 after the global-route stage
     - -2.06
     - +0.100
     - 20 (met3 19, met4 1)
     - not run
     - n/a
     - grt-A6.rst
   * - cov-25a
     - 7846da8
     - RTL bench, mutants and coverage (26 of 30, 14 of 20; main testbench alone 25 and 13; lines 99.0%,
       branches 97.2%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tests/README.rst (Mutant benches)
   * - own-25a
     - 420ff03 RTL (checked out at b96a84a)
     - ``make latency`` (PASS: uncontended 172.4 and 183.3 core cycles, queued 260.8) and ``make pulse-width``
       (PASS: every gated root phase 50.0%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - README.rst (Targets and results)
   * - signoff-9
     - 7846da8 flow, 420ff03 RTL
     - detailed route; stopped in the first antenna round, nothing saved
     - -0.365 (global routes, after the route stage's repair)
     - -1.12
     - +0.105
     - 52 (three gcells in the report)
     - 629 router markers after pass 12
     - n/a
     - signoff-9.rst
   * - signoff-9b
     - 7b89c94
     - detailed route at fourteen threads; stopped at the session's end in pass 8, nothing saved after the global
       routes
     - -0.365 (global routes, after the route stage's repair)
     - -1.12
     - +0.105
     - as signoff-9
     - 4,443 router markers after pass 7
     - n/a
     - signoff-9.rst
   * - own-26a
     - 1421a16 (RTL of 420ff03)
     - ``make latency``, ``make pulse-width`` and ``make regport``, all PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff-10.rst
   * - signoff-10
     - 7b89c94 route stage, 93c3c00 after it
     - detailed route (first antenna round stopped), no ECO; final views, GDS, hand-off views; whole sign-off run
       (SIGNOFF FAIL on rtl, ir, clocks and record)
     - -1.050 (extracted)
     - -18.65
     - -0.126 (ss_100C_1v60)
     - as signoff-9
     - 414 router markers; 390 markers and 85 DRC markers at sign-off
     - 1,449,700 (cells)
     - signoff-10.rst
   * - grt-N1
     - 0bd5507 with runs/grt-N1-floorplan.patch
     - global route (study, six threads): rows in the north band
     - -1.109 (global routes)
     - -15.8
     - +0.084
     - 54 first, 66 final
     - n/a
     - n/a
     - grt-N1.rst
   * - signoff-10b
     - b573baa
     - whole sign-off run on signoff-10's layout with the revised feed points and pending list, ``--record``
       (SIGNOFF OPEN: 22 passed; rtl, routing, antenna, drc, lvs, slack, electrical open)
     - -1.050 (extracted)
     - -18.65
     - -0.126 (ss_100C_1v60)
     - n/a
     - 390 router markers, 85 DRC markers
     - 1,449,700 (cells)
     - signoff-10.rst
   * - grt-G1
     - 48e43a4
     - global route on signoff-9's build, congestion reports named
     - -1.091 (global routes)
     - -21.2
     - +0.088
     - 18 first, 52 final
     - n/a
     - n/a
     - grt-G1.rst
   * - place-11a
     - a3a14d3
     - global placement and repair (eight threads), stopped in repair_timing: the routability loop ran eighteen
       rounds and returned 12.7 m of wire
     - -7.312 (before repair_timing)
     - -6,549.5
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff-11.rst
   * - place-11b
     - 4c6a017 flow, routability target 1.30
     - placement (eight threads), beside signoff-11's
     - -0.367 (placement)
     - -3.72
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff-11.rst
   * - signoff-11
     - 4c6a017 flow (checkout of a3a14d3) to the route stage
     - placement, tree and global route at six threads; route stage's repair on the global routes; detailed route
       at fourteen threads stopped in pass 10 (not converging)
     - -0.025 (global routes, after the route stage's repair)
     - -0.08
     - +0.100
     - 29 first, 37 final
     - 15,702 router markers after pass 9
     - n/a
     - signoff-11.rst
   * - signoff-12
     - f088236
     - placement, tree and global route at eight threads; route stage's repair on the global routes; detailed route
       stopped in pass 1 (149,194 markers after pass 0)
     - -0.352 (global routes, after the route stage's repair)
     - -6.16
     - +0.101
     - 50 first, 55 final
     - n/a
     - n/a
     - signoff-12.rst
   * - solver-width
     - 8f4154a model
     - solver formats on coupled-beam records (model only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - solver-width.rst
   * - bench-33a
     - 80996a5
     - lock, design, bench (18 of 18, 713.3 kgps), coverage (99.1/97.9%) passed; mutants 25 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - solver-width.rst
   * - bench-33b
     - 4732210
     - bench passed; mutants check stopped on the failing extra bench of case coupled
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff/pending
   * - signoff-13
     - 80996a5 RTL, f088236 flow
     - synthesis (135,013 cells; size check failed at 129,060), placement (eleven rounds), tree, global route stopped
     - -0.141 (tree)
     - -0.53
     - +0.092
     - 5,490 first
     - n/a
     - n/a
     - signoff-13.rst
   * - place-13a to 13h
     - 80996a5 RTL, placement settings varied
     - placement and a global route of the placed database, five threads
     - -0.167 to -0.542 (placement)
     - -1.81 to -25.40
     - n/a
     - 20 to 47,913
     - n/a
     - n/a
     - signoff-13.rst
   * - signoff-13b
     - 1240f8a
     - placement (density 0.40, target 1.40, 46% floorplan), tree, global route at five threads; route stage's
       repair on the global routes; detailed route at fourteen threads (247,130 markers after pass 0, 184,624
       after pass 2); its build folder was lost with the machine before it was read again, so whether it
       converged is not known
     - -0.423 (global routes, after the route stage's repair)
     - -12.6
     - +0.100
     - 85 first, 55 final
     - n/a
     - n/a
     - signoff-13.rst
   * - synth-4
     - b70302b
     - synthesis with the lanes' carry-save products and full-adder cells: 122,446 cells, 116,600 logic cells
       (size check passed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,110,000 (cells, ``stat``)
     - synth-4.rst
   * - bench-37a
     - b70302b
     - lock, design, bench (18 of 18, 713.3 kgps), coverage (99.1/97.9%) passed with the extra benches coupled and
       lone; mutants 25 of 30 (bar 26) and 14 of 20 in control logic
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff/pending
   * - signoff-14
     - b70302b
     - placement, tree, global route at eight threads; route stage's repair on the global routes; detailed route
       at fourteen threads, 20,911 markers after pass 9 (still running at the commit of this row)
     - -0.598 (global routes, after the route stage's repair)
     - -19.5
     - +0.100
     - 34 first, 59 final
     - n/a
     - 3,323,117 (cells, after the global-route stage)
     - signoff-14.rst
