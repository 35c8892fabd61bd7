History of the first floorplan
==============================

The first floorplan put the four snapshot RAMs in a 2x2 cluster with ``u_est`` and ``u_wgt`` east of it, a band of
macros across the middle of the die. Runs route-1 to route-11, eco-1 to eco-12 and signoff-4 to signoff-8 were
made on it. This page keeps the state of the project at the end of that work, as the README gave it at commit
9dbed22. The revised floorplan (design plan, Floorplan) replaced it from commit 58bc768.

Targets after signoff-8
-----------------------

The figures come from run signoff-8 at commit de0dc00 unless a row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Cells at synthesis, buffers and ties aside
     - about 39,000 (customer); at most 117,000 (1.5 times the specification's 78,000)
     - 132,141 (137,374 in all) (not met)
     - signoff-8 (size check); 116,203 with delay-bounded mapping, studied to placement only (place-9c)
   * - Dense-phase group rate (``bench_group_rate_kgps``)
     - at least 690
     - 713.2, no burst lost
     - signoff-8 (goals)
   * - clk_core setup, ss_100C_1v60, extracted, 5% OCV, 3% uncertainty
     - not negative
     - -0.935 ns at 160 endpoints, TNS -32.4, inside the solver (not met); the worst step is an ``a21oi_4`` driving
       0.151 pF, rising with a 1.63 ns slew. Before the ECO -1.578 ns at 253 endpoints (route-11's extraction);
       signoff-7 -0.821 ns at 165 endpoints
     - signoff-8, route-11, signoff-7
   * - Hold, recovery and removal, every corner
     - not negative
     - met at every corner: hold +0.080 ns at ss_100C_1v60, +0.098 at tt_025C_1v80, +0.091 at ff_n40C_1v95;
       recovery and removal met. Before the ECO -0.583 ns at ss_100C_1v60 (a scan input into an SCD pin);
       signoff-7 -0.028 ns at one endpoint at tt_025C_1v80
     - signoff-8, eco-12, signoff-7
   * - Clock insertion and skew, ss_100C_1v60
     - 3.5 ns clk_core, 3.0 ns clk_smp and clk_dec, 0.6 ns skew
     - clk_core 7.31 to 8.95 ns, skew 1.65 (not met; 3.94 to 4.90 ns, skew 0.96 at tt_025C_1v80, not met);
       clk_smp 2.41 ns, skew 0.18; clk_dec 2.90 ns, skew 0.30, by ``flow/clock_report.tcl`` on signoff-8's final
       database (signoff-7: clk_core 9.73 ns, skew 2.99). Clock-pin slew at tt_025C_1v80: 6,131 of 20,703 pins
       over 150 ps, worst 244.7 ps (not met; signoff-7: 2,141, 212.9 ps); clk_core port skew 0.402 ns against 0.5
     - signoff-8 (own check, clocks)
   * - UW-to-first-combined-sample latency
     - at most 200 core cycles without contention
     - 171.7 (workload) and 184.0 (lagspread) without contention; 258.7 for queued bursts (not met for
       those)
     - ``make latency`` at 9a07233 and 76ed6ea; signoff-8 (own check, same maxima)
   * - Utilization, aspect
     - 45% at the floorplan, 1.5:1
     - 46.2% at the floorplan, 50.4% final, 1.499:1 (core 3,164.34 x 2,110.72 um)
     - route-4, signoff-8 (placement)
   * - Power on the workload, tt_025C_1v80; static IR drop
     - IR drop at most 3%
     - 306.3 mW; 0.77% (13.9 mV) on VPWR, 0.75% on VGND, fed at the two ends of every met5 strap
     - signoff-8 (power, ir)
   * - DRC, LVS, antennas
     - clean
     - 287 DRC markers over 5 rules, 703 router markers, 64 shorts and 590 faults at ``u_wgt``'s edge in LVS, 299
       antenna nets (not met), most in the solver where the ECO's rerouted nets run and at ``u_wgt``'s east edge
       (signoff-7: 122 DRC markers, 712 router markers, 101 LVS shorts, 302 RAM-edge faults, 317 antenna nets)
     - signoff-8, signoff-7
   * - Mutants caught (all / control)
     - 85% / 70%
     - 86.7% (26 of 30) / 70% (14 of 20) with the two mutant benches; 80% / 65% by the main testbench alone,
       which is what a release judges
     - signoff-8 (mutants), bench at 76ed6ea
   * - Line and branch coverage
     - 90% each
     - 98.9% / 97.3%
     - signoff-8 (coverage)
   * - Scan chains
     - eight, domain-pure, shift through
     - eight chains of 3,937 (clk_core), 708, 149 and 161 flops; the shift simulation passes on signoff-8's
       final database (``tests/scan/run.sh`` with ``SCAN_DB=build/final/beamdemod.odb``, 1,309 s)
     - signoff-8

Open after signoff-8
--------------------

The items below were open after run signoff-8, the last sign-off run on the first floorplan (commit de0dc00), each
with its figure and its cause as the run records give them.

- Routing, DRC and LVS: run route-11 left 568 router markers after its passes; after the ECO stage sign-off
  counts 703 router markers, 64 LVS shorts and 590 faults at the edge of ``u_wgt`` (run record Sign-off 8), most
  in the solver where the ECO's rerouted nets run, and the DRC deck finds 287 markers over 5 rules (signoff-7:
  122 over 4), in the solver's region. Some markers stay in ``u_wgt``'s east part: the global route sends 11
  solver nets through the macro's outline, where no track is free, because the solver's cells beside it are full
  (389 congestion entries of capacity 0 there; run record Route 8). The cause is the solver's congestion.
- ECO and antennas: diodes on the global routes double the router's work (run record Route 7), so the route stage
  puts jumpers only and 1,870 nets break an antenna rule on route-8's detailed routes. The router rips up every net
  in its first three passes, so an ECO that reroutes on the routed database costs a whole detailed route. The ECO
  stage therefore holds every other net as special wiring, routes only the changed ones, builds their wiring into
  the hierarchical database (commit 248eba3; the flat database that the DEF round trip gave had moved 2 ns from
  setup to hold) and lets the router clear the markers over the whole database (commit 41d3cf0). On route-8's routes
  (runs eco-3 to eco-5, run record ECO 3) the antenna nets fall to 278 and hold is met at every corner, but the held
  route leaves 4,248 markers (2,093 as the router counts them over the whole database, 790 after its passes), and
  the rerouted nets' detours cost setup at ss_100C_1v60. The ECO is on by default from commit 41d3cf0. Routing the
  edit straight in the routed database met about 150,000 markers in the first pass (run eco-6), and a second repair
  round on the cleaned database read setup -4.178 ns once its 1,410 nets were routed (run eco-7, through a clone of
  the first round 880 um from its loads); run eco-8 repeated the first round without gate cloning and read the same
  setup after the edit, but its machine was replaced before its reroute ended (run record ECO 7). The stage's setup
  repair runs without gate cloning from the commit that records eco-8. A full detailed route of the edited database
  is not yet tried.
- ECO parasitics: the ECO's repairs ran with no estimated parasitics (``EST-0027`` at each, run eco-10), so a net
  that a repair made or changed had no wire when it was timed; eco-9's worst paths after the reroute ran through
  minimum-size split buffers for that reason. Commit 6e98b0e keeps ``buf_1``, ``buf_2``, ``clkbuf_1`` and
  ``clkbuf_2`` out of the ECO's slew and setup repairs, which took the setup after the reroute to -0.821 ns (run
  eco-10). Commit 6877920 treats the cause (placement estimates after the antenna repair, guides from a full
  global route after the edits); its run eco-11 on route-10's routes gave the new nets wire in the edit (-0.546 ns)
  and ended with 728 router markers and 303 antenna nets, but setup after the reroute read -9.121 ns: the guides of
  one new net, ``net16014``, ran round the solver's region and it routed to 1.479 pF (run record ECO 11). Commit
  26c11fb gives such nets (27 of 378 in eco-11) the box of their cells as guides; no sign-off run was made on
  eco-11's layout. With it, run eco-12 on route-11's routes gave 18 nets box guides, no new net routed far from its
  pins (the largest load over its limit is 0.25 pF), and setup after the reroute read -0.935 ns (run record ECO 12).
- Rebuild and ECO crash: ``make signoff THREADS=14`` rebuilt the layout from an empty build folder and ran the
  sign-off command on one machine (runs route-10 and signoff-7: 16:56 to 19:27 to the detailed routes, 19:30 to 21:17
  for the ECO by the file dates, 58 min for the command). In signoff-8 it ran from route-11's build folder through
  the ECO, the command (69 min) and every own check, and failed at the end on the clock report and the latency
  check; a run from an empty build folder through the own checks is not yet seen to end. The
  global-route stage gave other figures than route-9's from the same inputs at the same thread count, so runs do
  not repeat exactly from that stage on. Route-9's first ECO attempt wrote its edit and then OpenROAD stopped with
  signal 11 in its exit; the Makefile keeps such an edit only when the step's last line, the DEF's end and the
  database are there (commit db3a9c1); eco-10 did not crash.
- Setup, slew and load: after the ECO (signoff-8), setup misses by 0.935 ns at 160 endpoints inside the
  solver at ss_100C_1v60, on paths from ``u_solver/accumulate_init_code`` registers through large buffers to an
  ``a21oi_4`` that drives 0.151 pF with a 1.63 ns slew (signoff-7: -0.821 ns through a ``nor3_4``). Hold is met at
  every corner (+0.080 ns). 682 pins miss the slew limit and 95 the load limit at ss_100C_1v60; the worst slews are
  the inputs of two clk_core branch buffers in the solver (2.405 ns against 1.5), then solver pins and diode pins
  (signoff-7: 723 and 100, the worst the inputs of 64 leaf buffers on one net at 3.05 ns).
- Clock trees, since signoff-7: the 64 leaf buffers on one solver net came from a sparse region whose sinks the
  leaf rule cut into 64 leaves. Commit 9f46852 puts branch buffers (at most 12 leaves within 300 um) under each
  clk_core region, splits the clk_core trunk four ways at each level, and pads the leaves again on global-route
  parasitics (``flow/clock_balance.tcl``). Studied from route-10's placement (run record Clock tree 5), clk_core
  skew at global route came to 1.045 ns at ss_100C_1v60 (2.327 without the balancing), 0.630 at tt_025C_1v80
  and 0.377 at ff_n40C_1v95, with insertion 7.13 to 8.17 ns at ss_100C_1v60 and 3.90 to 4.53 at tt_025C_1v80, still
  over the 3.5 ns limit: the port, pin buffer and gate alone take 1.67 ns at ss_100C_1v60, and the trunk nets
  go round the RAMs on met3 and met4. Run route-11 (this flow, from the tree stage on) reached its detailed
  routes with 568 router markers and clk_core setup -1.578 ns, hold -0.035 ns extracted (route-10: 470, -1.452,
  -0.117). Run signoff-8 took it through the ECO and the sign-off: clk_core 7.31 to 8.95 ns with 1.65 ns skew at
  ss_100C_1v60, 3.94 to 4.90 ns with 0.96 ns at tt_025C_1v80, and within both limits at ff_n40C_1v95 (signoff-7:
  2.99, 1.63 and 0.88 ns skew); the clk_core port skew now passes (0.402 ns). The clock pins over 150 ps at
  tt_025C_1v80 rose from 2,141 to 6,131 (worst 244.7 ps), all on leaf nets driven by ``clkbuf_16`` with up to 39
  sinks; the leaf rule did not change, so the likely cause is the slew that the branch buffers give the leaf
  buffers' inputs, not yet measured (run record Sign-off 8).
- Clock trees, earlier: on signoff-6's final database clk_core misses its insertion and skew limits (6.74 to 9.63 ns, 2.89
  ns skew at ss_100C_1v60; 1.54 ns at tt_025C_1v80, 0.83 ns at ff_n40C_1v95), while clk_smp, clk_dec and clk_ctl
  pass at every corner (``flow/clock_report.tcl``; signoff-5's figures were within 0.06 ns of these). The leaves of commit 8cad65f (at most 40 sinks within a 150 um
  square) took the clock pins over 150 ps at tt_025C_1v80 from 5,075 to 2,191 and the worst from 756 to 210 ps
  (signoff-5 against signoff-4). Skew was 1.78 ns at global route (run cts-4) and grows on the detailed routes;
  trunk nets route 2.1 to 2.4 times their bounding box round the RAMs and through the solver (run record Clock
  tree 4).
- Solver congestion: global-route overflow is almost all north-south inside the solver's region, on the solver's
  own nets (place-8: 3,476 of 3,812). It changes a great deal with small changes elsewhere: moving ``u_est`` by
  2 um (commit b194574) doubled it against route-4 (1,684), with the same placement at 6 and 8 threads, and
  route-8's router needed 16% to 30% more markers per pass than route-4's. Not fixed.
- Size: 132,141 counted cells against the specification's bar of 117,000 and the customer's "about
  39,000". The delay-oriented ABC script that brought placed timing from -7.73 to -0.34 ns costs about
  55,000 cells (run record Synthesis 2). Studied to placement only (run record Placement 9): ABC's delay-bounded
  mapping (``map -D 6000``) gives 116,203 cells with placed clk_core at -0.352 ns (the flow's: -0.036 ns); the
  area script on the solver alone undoes its prefix adders (-2.325 ns). Not yet in the flow.
- Mutants at a release: two extra benches (tests/README.rst) catch mutants 2, 7 and 104 through the SRAM
  pins and bring the counts to 26 of 30 and 14 of 20, which meet both bars. Extra benches do not count at a
  release, where the main testbench alone catches 24 and 13. Both bars are met with no margin, and the catch
  of mutant 104 rests on three collision seeds.
- Latency: bursts queued behind others in the solver exceed 200 core cycles (258.7 at most); every burst
  without contention meets it.
- Link quality: with four co-channel bursts per slot the median post-combining SNR is 11 to 18 dB in the
  test cases, and 16QAM keeps a bit error rate of 2 to 10%. A burst that starts after another burst's
  unique word is not suppressed in that burst's weights (review case C1, open).

Changes from run route-2 to run signoff-8
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - What it gained where it was measured
   * - Synthesis keeps flop arrays unwidened and duplicate registers apart
     - 285e7cf
     - rtl check PASS on the synthesized netlist (run rtl-1), 191 more flops
   * - Buffer trees by location for ``scan_en`` and ``sample_valid`` before ``repair_design``
     - a9ae706, 6e3a264
     - placement stage 3,057 s to about 700 s (run place-6)
   * - Partial placement blockages at ``u_wgt``'s south-east corner and the solver's south-east
     - 00fd0fd
     - global-route overflow 2,206 to 525, clk_core at global route -3.52 to -0.42 ns (run place-6)
   * - Hand-built clk_core and clk_smp trees below their gates
     - 7e5b877
     - clk_core skew 0.95 to 0.52 ns, clk_smp within its limits after the tree stage on placement estimates
       (run cts-3); spread by over 1.2 ns at global route (run place-7)
   * - SRAM supply slots closed in the run-time LEFs
     - fe4a64a
     - removes the slot that held 3,207 router markers (not yet routed)
   * - Port budgets counted from the clock pin
     - 05696cd
     - sdc passes (25 of 25) on the route-2 layout; after the tree the ``scan_out`` ports miss their 5.6 ns
       functional budget by up to 2.6 ns (run place-7)
   * - SRAM address and mask pins under ``[[timing.macro_pin]]``
     - f878e64
     - at ff_n40C_1v95, slew misses 128 to 9 pins on the route-2 layout (``--only electrical,sdc``)
   * - Unit regions for the solver and the covariance during global placement
     - 02f14f6
     - first global-route overflow 40,381 to 2,667 on the new synthesis (run place-7)
   * - ``scan_out`` gated by ``test_mode``; a buffer at every port but the clocks
     - d143b9e
     - clk_core at global route -4.787 ns (``scan_out``) to -1.929 ns (solver paths); reset-sim passes on the
       route-3 global-route netlist (run route-3)
   * - LLR pins below ``u_plan``; LLR output registers at their pins; clk_dec buffered at its pin and built by hand
     - 3bab3cd, 6f33760, ad92352
     - clk_dec after the tree -0.246 to +0.125 ns, at global route -0.001 ns; clk_dec 2.70 ns and 0.32 ns of
       skew at ss_100C_1v60 (run route-3)
   * - Thirteen detailed-route passes, routes saved before antenna repair, short antenna and ECO routes
     - a984c04, 3d2f977
     - 380 router markers after thirteen passes, 342 after a fourteenth of 27 minutes (run route-3)
   * - Antennas repaired on the detailed routes; repair at global route off
     - a26bf71
     - at global route the first iteration put 9,428 diodes and 2,278 jumpers on 1,740 nets and its reroute had
       not finished after 25 minutes (run route-3); on detailed routes not yet reached
   * - Placement repair 10% inside the slew and load limits
     - f5123f9
     - ``make check-drv`` passes (worst ``SCE`` slew 1.502 to 1.320 ns); through placement only
   * - Clock report on global-route parasitics for a globally routed database
     - c364efc
     - clk_core skew at ss_100C_1v60 reads 3.50 ns on place-7's global route, 0.61 ns on placement estimates
       (run clk-4)
   * - Hold repair with ``dlygate4sd3_1`` in the ECO stage and, from 5642339, the route stage
     - 7cd0a2f
     - hold +0.100 ns after the second repair on the global routes (run route-4)
   * - IR check fed at both ends of every met5 strap
     - a0c44c2
     - 0.69% on each rail on route-4's routes (run signoff-4), against 0.064% fed along every strap
   * - A second repair on the final global routes, at the start of the route stage
     - 5642339
     - clk_core -4.384 to +0.003 ns and hold -0.188 to +0.100 ns on global-route parasitics, 651 nets touched
       (run route-4)
   * - Less of met2 and met4 in reserve at global route
     - 8266436
     - global-route overflow 1,966 to 225, but twice the router's work on its first two passes (run route-5);
       taken back in b194574
   * - Antenna diodes on the global routes ahead of the detailed route
     - 522d0a6
     - 2,272 to 135 antenna nets in 445 s (run route-5), but the diodes double the router's markers (run route-7);
       no detailed route with it has ended
   * - Run-time SRAM LEFs named under ``[[macro]]``; pending rtl row removed
     - 918121c
     - macros 9 of 11 to 11 of 11 on route-4's routes (``--only macros``); rtl passes without the row
   * - Pin edge of mirrored RAMs on the global-route grid; route-4's reserve back
     - b194574
     - ``u_est``'s pin edge 3.93 um into its cell row to 0.93 um; placed, global route running
   * - Hand-off timing models without the SDC's input driver
     - dfb67dd
     - arcs of the tt_025C_1v80 model on signoff-4's final database 40 to 80 ps shorter (the driver was counted in)
   * - Clock leaves cut by halving to at most 40 sinks in a 150 um square
     - 8cad65f
     - on place-8's placement at global route: clk_core skew 4.02 to 1.78 ns at ss_100C_1v60 (0.57 ns at ff),
       setup -2.853 to -1.125 ns, hold -0.722 to -0.007 ns (run cts-4)
   * - Two mutant benches that watch the SRAM pins
     - 245ae24, ba00c6b
     - mutants 24 to 26 of 30 and 13 to 14 of 20 (bench at 76ed6ea); the main testbench alone is unchanged
   * - Jumpers only on the global routes; diodes left to the ECO stage
     - a590242
     - thirteen router passes in 2 h 37 min to 493 markers, 1,870 antenna nets left (run route-8); diodes on the
       global routes had doubled the router's work (run route-7)
   * - ECO stage that holds the routed nets as special wiring and routes only the nets it changed
     - a590242, 6c59d6f
     - 4,725 nets routed in 32 minutes with the rest kept, 1,870 antenna nets to 151, but 7,095 markers left
       (run eco-2); off by default
   * - ECO stage builds the rerouted wiring into the hierarchical database; repairs at every corner; held nets
       over cells that repairs added are freed
     - 248eba3, 4aa5056
     - the 2 ns move from setup to hold is gone (clk_smp, clk_ctl and the crossings within 3 ps of route-8's
       figures after the load); hold +0.100 ns or more at every corner before the reroute; 4,248 markers left
       and setup -2.765 ns after it (run eco-3); off by default
   * - Router passes over the whole database after the ECO's held route; ECO on by default
     - 41d3cf0
     - router markers 2,093 to 790 in eleven passes on eco-3's load; at sign-off 729 markers, 278 antenna nets
       (from 1,870), hold met at every corner, setup -2.765 ns (run signoff-6)

Run route-3 took the changes up to commit a26bf71 through thirteen detailed-route passes (380 markers) and was
stopped before its antenna rounds (run record Route 3). Run route-4 rebuilt everything from an empty build folder
with the flow of commit 5642339 and left 375 router markers after thirteen passes in 3 h 11 min; its first
antenna round sent the router over the whole design again and was stopped (run record Route 4). Run signoff-4
took route-4's detailed routes through the final stage, GDS, hand-off views and the whole sign-off run (run record
Sign-off 4). Run route-5 tried less global-route reserve with the antenna diodes on the global routes, and was
stopped in its detailed route (run record Route 5). Run route-8 detailed-routed the present flow's global routes
(route-6) with jumpers only, run eco-2 tried the ECO stage on them (run record Route 8), and run signoff-5 took
route-8's routes through final, GDS, hand-off views and the whole sign-off run (run record Sign-off 5). Runs eco-3
to eco-5 tried the ECO stage of commits 248eba3 to ce771e2 on route-8's routes, and router passes over the whole
database cleared eco-3's (run record ECO 3); run signoff-6 took that layout through final, GDS, hand-off views and
every layout check of the sign-off, the DRC deck in a run of its own (run record Sign-off 6).

