ECO 3 to 5: the held ECO route loaded into the hierarchical database
=====================================================================

Runs eco-3, eco-4 and eco-5 took the ECO stage of commits 248eba3 to ce771e2 over the detailed routes of run
route-8 (``build/route/7_route.odb``, 493 router markers, 1,870 antenna nets), each in a build folder of its own
with ``eco_repairs`` and ``eco_route_end_iteration`` set on the command's copy of ``flow/config.tcl`` (the
committed default stays empty). The steps were run one by one as ``make eco`` runs them (``flow/eco.tcl``,
``flow/eco_hold.py hold`` and ``guides``, ``flow/eco_route.tcl``, ``flow/eco_hold.py wires``,
``flow/eco_load.tcl``), with the SPEF of every corner extracted from route-8's database in a session of its own.
Eco-3's load, cleared by the router passes that became the stage's fifth step (below), went on to the final
stage and sign-off as run signoff-6.

What changed before these runs
------------------------------

- The stage keeps the design's hierarchy (commit 248eba3). Up to 0b6e92c it read the spliced DEF into a new
  database, which is flat; the SPEF extracted from it did not reach its timing graph
  (``report_parasitic_annotation``: 163,355 drivers without parasitics against 14,062 outputs that drive nothing
  on route-8's own database), which was the 2 ns move from setup to hold of run eco-2 (run record Route 8).
  ``flow/eco.tcl`` now saves the edited database, and ``flow/eco_load.tcl`` builds the new wiring of the
  rerouted nets into it with the wire encoder. 290 nets of route-8 rebuilt so and written out again gave the same
  DEF text as route-8's DEF.
- The repairs run with all three corners loaded. Before them the stage read clk_core hold at -0.731 ns at
  ss_100C_1v60 (``scan_in[1]`` to ``u_covariance/held[1][93]_reg/SCD``), -0.250 ns at tt_025C_1v80 and -0.086 ns
  at ff_n40C_1v95 (``u_solver/done_entry[0]_reg/D``), the same endpoints and figures as run signoff-5, and setup at
  -1.421 ns on 342 endpoints.
- In-session extraction orders each net's wiring anew (a DEF written after it gives vias inside paths), so the
  SPEF comes from a session of its own (``flow/eco_extract.tcl``); ``flow/eco_hold.py`` reads such statements
  too, and reads components with ``+ SOURCE TIMING``, which it had skipped: cells that repairs add carry it, so
  no held net over them had been freed (eco-2 freed none).

Repairs
-------

The repairs of ``antenna design setup hold`` (runs eco-3 and eco-4, one edit, 354 s):

.. list-table::
   :header-rows: 1

   * - Step
     - Result (route-8's extracted parasitics, estimates for new wires)
   * - ``repair_antennas`` on the detailed routes
     - 9,317 diodes on 1,870 nets
   * - ``repair_design``
     - 266 cells resized, 61 buffers on 413 nets
   * - ``repair_timing -setup`` at ss_100C_1v60
     - 348 cells resized, 30 cloned, 60 pin swaps: -1.421 to -0.397 ns, 10 endpoints left
   * - ``repair_timing -hold``, every corner, 0.1 ns margin
     - 153 hold buffers: +0.116 ns at ss_100C_1v60, +0.103 at tt_025C_1v80, +0.100 at ff_n40C_1v95

9,561 cells added, 4,721 nets touched. With ``design setup hold`` alone (run eco-5): 222 cells added, 2,139 nets
touched, setup -0.367 ns on 15 endpoints, hold as above.

Routes and loads
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Repairs
     - Nets routed (freed over changed cells)
     - Router markers after passes 0 to 12
     - Markers left
     - After the load
   * - eco-3
     - antenna, design, setup, hold
     - 15,210 (10,482 over 10,079 cells)
     - 106,415 56,475 54,083 23,921 15,799 12,222 10,564 9,406 7,993 7,020 5,136 4,592 4,248 (4,602 s, 8 threads)
     - 4,248
     - 278 antenna nets; clk_core setup -2.765 ns on 116 endpoints (TNS -27.7), hold +0.076 ns
   * - eco-4
     - antenna, design, setup, hold
     - 4,728 (none freed)
     - 67,163 35,226 33,842 16,020 11,156 9,156 8,219 7,339 6,942 6,567 5,670 5,198, stopped in pass 12 (6 threads)
     - not reached
     - not loaded
   * - eco-5
     - design, setup, hold
     - 3,943 (1,797 over 739 cells)
     - 47,884 25,875 24,435 11,612 7,715 6,342 5,668 5,167 4,831 4,612 4,018 3,703 3,487 (1,240 s, 8 threads)
     - 3,487
     - 1,892 antenna nets; clk_core setup -2.982 ns on 116 endpoints (TNS -21.8), hold +0.060 ns

Every listed net got its wiring back in both loads, none was left unrouted. The loaded figures are at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) on each corner's extraction of the loaded database. clk_smp, clk_ctl
and the crossings read within 3 ps of route-8's own figures, so the hierarchical load no longer moves timing as
the flat one did.

Run eco-4's first route stopped after its fourth pass because its report folder was missing (ODB-0269; commit
ce771e2 makes the folder); the rerun above was stopped in its last pass to free its threads. A first route of
eco-3's kind on an edit that repaired hold at ff_n40C_1v95 alone was stopped after two passes (106,520 and
55,961 markers). A rerun of the stage's scripts from a copy made while a route was reading its script ended that
route with an error after it had written its DEF: Tcl reads a sourced file as it goes, so a script must not be
replaced while it runs.

What the markers are
--------------------

Read with scratch scripts (marker sources against the route list, marker places against the cells of each
rerouted net). After pass 8 of eco-3, 3,913 of 7,993 markers are met1 between a rerouted and a held net, 1,759
met1 and 997 met2 between two rerouted nets; of the met1 markers between a rerouted and a held net, 2,735 lie on a
cell of the rerouted net itself. After pass 4 of eco-5 it is 4,615 met1 shorts and spacing between a rerouted and
a held net out of 7,715, 2,063 of them on the rerouted net's own cells. In the cases read one by one, the held
net's metal had been laid round the rerouted net's old pin access (a jog of the held met1 about the old via), and
the router's new access to the same pin takes a slightly different shape (here a clock net freed because its met1
lay on a resized cell), which the held metal cannot make way for. So the held route leaves thousands of markers
even for a few hundred changed cells.

The setup loss after the loads comes from the rerouted wires. In eco-5 the worst path runs through
``clone16016``, a clone that the setup repair added, which drives 0.915 pF; the next path is at -1.008 ns. In eco-3
an ``a21oi_1`` drives 0.112 pF with a slew of 3.6 ns.

Router passes over the whole database
-------------------------------------

The held route cannot make way where a rerouted net's new pin access meets held metal. A study took eco-3's
loaded database into a session in which every net is regular again (``detailed_route -single_step_dr``, then
``drt::step_dr`` passes, 6 threads): a first pass in the router's incremental mode (rip-up mode 3), which rips up
nothing that is routed, found 2,093 markers, against the 4,248 of the held route's own count; the passes after it
rip up only the nets at markers (rip-up mode 0), held ones among them. Passes at offsets 0 to -6 with the costs
of the default schedule's passes 3 to 9, then offsets 0 to -3 with those of passes 10 to 13, took the markers
1,448 1,312 1,229 1,186 1,148 1,103 1,072 952 891 849 790, about 3 minutes a pass. A pass in rip-up mode 0 with
no marker known returns at once, which is why the incremental pass comes first. The first attempt stopped in
that pass with DRT-1231 (``u_scheduler/since_seen[8]_reg/RESET_B`` without access point); with that pin's net
unwired beforehand the second attempt ran through. ``pin_access`` beforehand listed no such pin, so the step
frees them one at a time. This became the stage's fifth step (``flow/eco_clean.tcl`` and ``flow/eco_clean.sh``,
commit 41d3cf0), and commit 41d3cf0 sets ``eco_repairs`` to antenna, design, setup and hold.

On the cleaned database: 278 antenna nets (the passes changed none), clk_core setup -2.765 ns on 118 endpoints
(TNS -27.8), hold +0.076 ns at ff_n40C_1v95 (ss_100C_1v60 and ff_n40C_1v95 extracted; the tail of
``flow/eco_clean.tcl`` run on the study's database). Run signoff-6 takes it through the final stage and sign-off.

Routing the edit in the routed database
---------------------------------------

A later study (run eco-6, commit a44893f's scripts) tried to do without the held route: eco-3's edited database
(``edit.odb``, whose unchanged nets keep their wiring) went straight into the router passes of step 5, with the
pin ``u_scheduler/since_seen[8]_reg/RESET_B`` freed beforehand, on 5 threads each. Two variants ran side by side:

.. list-table::
   :header-rows: 1

   * - Variant
     - Nets without wiring
     - Guides
     - Markers after the incremental pass
   * - a
     - 15,214 (the held route's list and the freed pin's net)
     - the held route's, from the old wiring (``route.guide``)
     - 146,087 (1,578 s)
   * - b
     - 4,731 (the edit's own and the freed pin's net)
     - the incremental global route's, kept in the database
     - 150,876 (1,760 s)

In rip-up mode 3 the router lays the unwired nets without ripping up anything, so they cross routed metal
wherever the area is full. The first pass that rips up nets at markers ran at about 10% in 4 minutes, some 40
minutes a pass, and both runs were stopped there. With the held route the same edit left 4,248 markers after 13
passes in 4,602 s and 2,093 at the incremental pass over the whole database, so the held route stays.

The same run repeated eco-3's edit step with commit b84117e's ``flow/eco.tcl``, which frees ``test_mode`` and
``scan_en`` from their case analysis for ``repair_design`` (3 threads, 507 s). ``repair_design`` found 361 slew
violations where eco-3's found 349, resized 273 cells and inserted 66 buffers in 425 nets (eco-3: 266, 61, 413),
and made ``scan_en_fanout0_368``, the ``buf_4`` whose 32 SCE pins signoff-6 read at 4.1 ns, a ``buf_12``. The
timer's counts over all corners on route-8's parasitics, diodes placed, went from 1,898 slew and 315 capacitance
violations before the repair to 400 and 52 after it. The run was not routed further.

Result
------

Against route-8's routes without ECO (run signoff-5: 495 router markers, 1,870 antenna nets, setup -1.421 ns at
342 endpoints with TNS -110.7, hold -0.731 ns at ss_100C_1v60), the ECO with the router passes leaves 790 router
markers and 278 antenna nets, meets hold at ff_n40C_1v95 and fails setup by more at fewer endpoints. What remains
to try: repairs without gate cloning, a second repair round on the cleaned database, more router passes, and a
full detailed route of the edited database.
