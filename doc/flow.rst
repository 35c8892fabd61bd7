Implementation flow
===================

BeamDemod is implemented as one flat block in sky130hd by its own Yosys and OpenROAD scripts, one script per stage.
Each stage reads the database of the stage before it and writes its own under ``build/``, so that any stage can be
rerun or opened on its own. Make drives the stages.

Running the flow
----------------

Run ``make`` from the root of the repository. It builds every stage through placement and then checks the placed
design against the floorplan targets. ``make THREADS=4`` sets the OpenROAD thread count (8 by default), and ``ROUTE_THREADS`` that of the route,
antenna and ECO stages alone (``THREADS`` by default), so that the routing can run wider without redoing the stages
before it. Through
placement, a run with the same inputs at the same thread count gives the same result. The global-route stage and
the ECO's repairs have not repeated exactly from the same inputs (run records Route 9 and Route 10).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``views``
     - ``flow/views.tcl``
     - run-time SRAM Liberty and LEF in ``build/views/``
   * - ``synth``
     - ``flow/synth.tcl``
     - ``build/synth/beamdemod.v``, cells per unit in ``build/synth/reports/stat.txt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``build/floorplan/2_floorplan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``build/pdn/3_pdn.odb``
   * - ``gpl``
     - ``flow/place.tcl`` with ``PLACE_STOP=gpl``, ``flow/check_place.tcl``
     - ``build/place/4_gpl.odb``, globally placed with its scan chains, and pass or fail of the placement checks
       on it
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``, ``flow/check_place.tcl``, ``flow/image.tcl``
     - ``build/place/4_place.odb``, ``build/place/4_place.png``, reports in ``build/place/reports/``
   * - ``check-floorplan``
     - ``flow/check_floorplan.tcl``
     - pass or fail of each floorplan target and of the scan chains
   * - ``check-floorplan-bad``
     - ``tests/floorplan/bad_floorplan.tcl``, ``flow/check_floorplan.tcl``
     - pass when the floorplan check fails on each break of a broken copy of ``build/place/4_gpl.odb``
   * - ``check-place-bad``
     - ``tests/place/bad_place.tcl``, ``flow/check_place.tcl``
     - pass when the placement checks fail on each break of broken copies of ``build/place/4_gpl.odb`` and the
       functional SDC, and on nothing else
   * - ``check-drv``
     - ``flow/check_drv.tcl``
     - slew and capacitance violations, and pass or fail of the ``scan_en`` and ``test_mode`` nets
   * - ``scan-sim``
     - ``tests/scan/run.sh``
     - pass or fail of a shift through each scan chain, log in ``build/scan/sim.log``
   * - ``cts``
     - ``flow/cts.tcl``
     - ``build/cts/5_cts.odb``, reports in ``build/cts/reports/``
   * - ``clock-report``
     - ``flow/clock_report.tcl``
     - insertion and skew per clock and corner in ``build/cts/reports/clocks/table.txt``
   * - ``grt``
     - ``flow/grt.tcl``, ``flow/clock_balance.tcl``
     - ``build/route/6_grt.odb``, congestion and antenna reports in ``build/route/reports/``
   * - ``route``
     - ``flow/route.tcl``
     - ``build/route/7_route.odb``, its DEF and SPEF per corner in ``build/route/spef/``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``build/eco/8_eco.odb``
   * - ``eco-hold-test``
     - ``tests/ecohold/run.py``
     - pass or fail of the ECO stage's DEF tool on a small case
   * - ``final``
     - ``flow/final.tcl``, ``flow/image.tcl``
     - ``build/final/beamdemod.odb``, its DEF, the netlist ``build/final/beamdemod.v`` and
       ``build/final/beamdemod.png``
   * - ``gds``
     - ``flow/gds.py``
     - ``build/final/beamdemod.gds``
   * - ``handoff``
     - ``flow/handoff.tcl``
     - abstract LEF, Liberty and SPEF per corner, netlist and both SDCs in ``build/handoff/``

Make decides what to rebuild from the content of each stage's inputs, never from file dates. Each stage has a stamp
(``build/STAGE/inputs.sha``) that holds the SHA-256 of its scripts, settings and the database or netlist of the
stage before it. The stamp is rewritten only when that hash changes, so a fresh checkout rebuilds nothing that is up
to date, and a changed setting rebuilds only the stages from its own onwards. Each stage logs to
``build/STAGE/STAGE.log`` and prints its progress as it runs. Settings are in ``flow/config.tcl``, grouped by
stage, and the common set-up (libraries, corners, wire RC, reading constraints) is in ``flow/common.tcl``. The
stages after the clock tree add ``flow/clocked.tcl`` (corner selection, extraction and the slack summary).
``make gpl`` has a stamp of its own (``build/place/gpl_inputs.sha``).

Note that the thread count is part of every stamp from the floorplan onwards. To run the later stages at another
thread count on a placed database from elsewhere, hold the placed database with make's ``-o`` option, for example
``make -o build/place/4_place.odb cts THREADS=6``.

``make ci`` is the test command. It runs two halves side by side:

- ``ci-bench`` runs the sign-off command on its lock, design, bench, mutant and coverage checks, with results in
  ``build/signoff/bench/``.
- ``ci-place`` builds the flow through global placement (``build/place/4_gpl.odb``) with the placement checks on
  that database (log in ``build/place/check_place_gpl.log``) and runs ``make check-floorplan-bad``, ``make
  check-place-bad`` and ``make eco-hold-test``. It then runs the floorplan check on the globally placed database
  (log in ``build/place/check_floorplan_gpl.log``) and the sign-off command with ``--early`` on the same
  database, with results in ``build/signoff/early/``.

CI therefore stops before the buffer trees, repairs and detailed placement of the placement stage, and it does not
run ``make check-drv`` or ``make scan-sim``. ``make early`` runs the same early checks on the whole placement
stage's database.

Stages
------

Views
   The SRAM macros come with typical Liberty only. The flow uses a run-time copy of each view without the 0.04 ns
   slew limit on the address and mask pins, which no cell can meet, and a run-time copy of each LEF in which every
   input pin has ``ANTENNAGATEAREA 0.06``, so that the router protects the nets into the macros. The LEF copy also
   closes the 0.6 um slots that the kit's LEF leaves between the supply rings and the obstructions on met3 and met4,
   with obstructions that keep 1.2 um clear of the macro's edge, where the signal pins lie. The router had run signal
   wires through such a slot at a corner of ``u_wgt`` (run record Route 2). The stage fails if an added obstruction
   touches a signal pin.

Synthesis
   Yosys reads the RTL with ``read_slang`` in the order of ``design.json`` and keeps every module, so that the units
   keep their names in timing reports and placement. OpenROAD flattens the netlist on reading, with ``/`` between
   the levels. Multipliers are Booth encoded, carry chains are mapped to Han-Carlson prefix adders, the full adders
   of the solver lanes' carry-save products are extracted and mapped to ``sky130_fd_sc_hd__fa_1``
   (``flow/fa_map.v``; ABC would map each to about eight two-input gates, run record Synthesis 4), and ABC maps
   at the slow corner with the project's script ``flow/abc_map.abc``. The script maps with a delay bound
   (``map -D 6000``, in ABC's units), which recovers area on every path that stays within the bound, and then
   buffers and sizes. On the RTL of run signoff-8 this gave 116,203 logic cells against 132,141 with the former
   ``map -B 0.9`` (run record Placement 9). The script keeps ``dch`` and the sizing steps, because Yosys's default
   ABC script with a delay target recovered area until every path of a unit was as long as its longest one (run
   record Synthesis 2). ``flow/unit_sta.sh MODULE`` synthesizes one unit alone with the same script and times it
   at ss_100C_1v60 with no wires, which is the quick check while pipelining. Every flop bit is named after its
   register (``stage1_q[3]_reg``), so that constraints and equivalence checks can find it. Tie cells replace
   constants.

   The names must also hold the RTL's contents, because the rtl check of the sign-off command pairs registers by
   name. Arrays that become flops therefore go through the memory passes without trimming or widening their words
   and without flops merged into their read ports, since a widened word of ``u_covariance.latched`` took the name
   of an RTL word that it did not hold. Registers with the same next state are kept apart until the flops are
   mapped, so that each RTL register has its own flop. Without this, 191 flop bits of the netlist of run rtl-1
   had no partner in the RTL (run record RTL check 1).

Floorplan
   The netlist is read, every flop is replaced by its scan flop, and the core is sized from the resulting cell area
   and the macro area, then raised and widened where the snapshot column needs it. The macros, halos, placement
   blockages, rows, taps and pins are then placed as described under Floorplan below. Rows are cut at the macros'
   halos and at the blockages, so that no row and no tap lies under a blockage. Signals are limited to met1 to
   met4 and clocks to met3 and met4, and met5 carries power only. The stage fails if less than the outer channel is
   left above ``u_snap3`` or if the gaps between the north RAMs fall below ``table_gap_min``.

Power grid
   The grid has met1 rails, met4 straps 1.6 um wide at a pitch of 108.56 um and met5 straps 1.6 um wide at 27.2 um
   (``met4_strap``, ``met5_strap``). The BeamDemod specification, section Power grid and IR drop, derives the met4
   pitch from the IR limit. Each SRAM joins the grid through its met4 supply rings (vccd1 and vssd1), which the met5
   straps cross. The block is fed over its met5 straps. The stage fails unless ``check_power_grid`` passes on VPWR
   and VGND.

Placement
   Global placement runs at a target density of 0.40 in routability mode, with one site of padding on each
   side of every solver cell (``padded_units``); global placement ran the same rounds with two sites (run record
   signoff-13), so the padding acts in legalization. The routability loop stops once its weighted
   congestion is below ``place_routability_target`` (1.40), because OpenROAD's default of 1.01 is out of reach on
   this floorplan and each round adds wire. With the 18-bit solver (commit 80996a5) a target of 1.30 ran eleven
   rounds and the global route overflowed by 5,490; at 1.40 and density 0.50 a global route of the placed
   database overflowed by 371 in the solver, and at density 0.40 by 20 (run record signoff-13). Tie cells are padded by one site too, because a ``conb_1``
   beside some cells breaks npc.2. Two settings that the first floorplan needed are empty on the present one. Soft
   partial blockages (``place_partial_blockages``) limit global placement to a share of the sites in a box, and
   unit regions (``unit_regions``) hold a unit's cells during global placement and are removed before
   legalization, because the detailed placer keeps every other cell out of a region. The script still applies
   either setting when it is given. Run records Placement 6 and Placement 7 explain why they were set, and History
   of the first floorplan (``runs/history.rst``) lists what they gained there. Timing-driven placement is a setting
   (``place_timing_driven``). It is off, because each of its net reweightings runs one repair of the whole design.

   Global placement is followed by scan stitching (see Scan), after which the stage writes the checkpoint
   ``build/place/4_gpl.odb``. With ``PLACE_STOP=gpl`` set, as ``make gpl`` sets it, the stage ends there. The whole
   stage writes the same checkpoint on its way and goes on with the buffer trees below, a ``buf_4`` between every
   port but the clocks and its logic (``buffer_ports``, with the test ports freed from their case analysis, which
   it would skip), ``repair_design``, one pass of ``repair_timing`` for setup at the slow corner, detailed
   placement and ``check_placement``. The stage loads the setup corner alone, because ``repair_design`` with all
   three corners loaded is many times slower, so hold is judged after the clock tree. Setup is reported at
   ss_100C_1v60 with placement parasitics and ideal clocks, for each clock and for the recovery checks (group
   ``asynchronous``) and the crossings (group ``path delay``). The make target also writes a picture of the
   placed design, with each unit in its own colour, to ``build/place/4_place.png``.

   Both ``make place`` and ``make gpl`` then run the placement checks (``flow/check_place.tcl``) on the database
   that they wrote, and fail on a violation or on a check that cannot run. The checks are:

   - the database and the functional SDC are read, and every name in the SDC matches
   - ``check_setup`` finds no unconstrained endpoint, unclocked register or loop
   - the worst path into every crossing endpoint between two clocks is bounded by ``set_max_delay``
   - every macro is fixed, inside the die, on the 5 nm grid and apart from the others
   - every supply pin of every instance is on a net, and ``check_power_grid`` passes on VPWR and VGND

   Each check prints a pass or FAIL line, and the logs are ``build/place/check_place.log`` and
   ``build/place/check_place_gpl.log``. Globally placed cells stand off the rails, so on ``build/place/4_gpl.odb``
   (``PLACED_STAGE=gpl``) ``check_power_grid`` runs with ``-floorplanning``, which leaves the cells out. Their
   rail contact is therefore checked only on the placed database. The stage runs ``global_connect`` after scan
   stitching, so that the scan-out gates it adds have their supplies at the checkpoint.

   The nets in ``fanout_trees`` (``scan_en`` and ``sample_valid``) are driven through buffer trees that
   ``flow/fanout_tree.tcl`` builds by location before ``repair_design``. The sinks are split in halves across the
   longer side of their bounding box until each group has at most the leaf size, and each group gets a buffer at
   its centre. The buffers are grouped the same way, level by level, until the driver has at most the branch size
   of loads. ``repair_design`` then sees no net of more than 32 loads on these trees and fixes only slew and load
   on them. Left to itself, it took 2,762 s of the 3,057 s placement stage of run route-1, buffering the 20,514
   ``SCE`` pins of ``scan_en`` one buffer at a time, and it drove the 1,419 loads of ``sample_valid`` through a
   chain of 14 buffers (run record Placement 6).

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks per leaf
     - Loads per upper buffer and on the driver
     - Buffer
   * - ``scan_en``
     - 32
     - 16
     - ``buf_4``
   * - ``sample_valid``
     - 16
     - 8
     - ``buf_8``

The placement reports are these.

.. list-table::
   :header-rows: 1

   * - File in ``build/place/reports/``
     - Contents
   * - ``slack.txt``
     - setup WNS, TNS and failing endpoints for each clock and group
   * - ``setup_GROUP.txt``
     - the five worst setup paths of each group, with fanout, load and slew
   * - ``failing_by_unit.txt``
     - failing setup endpoints counted by unit
   * - ``setup_endpoints.txt``
     - the worst endpoints of every group
   * - ``check_setup.txt``, ``check_placement.txt``, ``VPWR.errors``, ``VGND.errors``
     - what ``check_setup``, ``check_placement`` and ``check_power_grid`` found (for ``build/place/4_gpl.odb``
       in ``gpl/``)
   * - ``scan_chains.txt``
     - clock, length, estimated wire and end flops of each scan chain
   * - ``drv.txt``
     - the slew and capacitance violators that ``make check-drv`` found

Clock tree
   The stage loads the setup and hold corners only. It first places the root gates
   (``sky130_fd_sc_hd__sdlclkp_4`` in ``u_clkctl``) where ``clock_root_gates`` puts them. The clk_core gate goes to
   the centre of the bounding box of its gated net. The clk_smp and clk_dec gates stand at their pins, at least
   20 um inside the core edge (``clock_gate_pin_offset``). The ungated clk_core registers (enable, stopped and
   request flops of ``u_clkctl`` and the reset handshake flops of both FIFOs) are moved next to the gate. The reset
   synchronizer stays by the ``rst_core_n`` pin, because its input comes straight from the port. The registers
   that drive the ``llr_*`` outputs are moved next to their pins with the buffers between
   (``port_registers_at_pins``). The registers of ``u_regs`` that capture the read data of ``u_est``, ``u_wgt``
   and ``u_plan`` (``ram_capture_registers``) are tied straight to the RAM's output net and moved to its pin,
   the pin's other loads go behind a ``buf_4`` there, and repeaters that are left driving nothing are removed,
   because the macros launch ``dout0`` at the falling edge and half a cycle remains. Every tied pin then gets a
   tie cell of its own, and the cells are legalized. A ``clkbuf_16`` is then inserted at the
   clk_core, clk_smp and clk_dec pins (``clock_pin_buffers``), because the input driver of the constraints
   (``buf_4``) is too weak for the trunk to the gate.

   The gated trees of clk_core, clk_smp and clk_dec are built by the script (``clock_regional_trees``). The sinks
   behind each gate, RAM clock pins included, are split level by level into regions of equal sink count, first
   into columns and then into rows. Every buffer of a region stands at the centre of the region's sinks. At a level
   whose regions are split again, a region drives each of its child regions through a ``buf_16`` of its own, so
   that no single buffer drives the wire to all of them. A region of the last level drives its leaves through one
   ``buf_16``, or, with more than 24 leaves (``clock_region_leaves``), through one ``buf_16`` for each group of at
   most 24 at the centre of the group, all at the same level. Each leaf is a ``clkbuf_16`` at the centre of its
   sinks. A group of sinks is halved at its median
   along the longer side of its bounding box until it holds at most 20 sinks within a 100 um square
   (``clock_leaf_size``, ``clock_leaf_span``). Every gated sink of a tree thus sees the same number of stages. A
   region or leaf buffer whose place falls on a macro or its halo is moved to the nearest side of it inside the
   core, so that the legalizer is not left to push it across a RAM. The BeamDemod specification, section Clock
   structure, derives the levels and the leaf size.

   .. list-table::
      :header-rows: 1

      * - Clock
        - Root gate
        - Regions per level (columns x rows)
      * - clk_core
        - centre of its gated net's bounding box
        - 1 x 1, 2 x 2, 2 x 2, 2 x 2
      * - clk_smp
        - at its pin
        - 1 x 1, 2 x 2
      * - clk_dec
        - at its pin
        - none, the leaves hang on the gate

   The branch level that the first floorplan's trees had between a region's buffer and its leaves is not built,
   because ``clock_branch_size`` names no clock. In run cts-6 the clk_smp gate stood at the centre of its sinks,
   900 um from its pin, so the pin buffer drove 0.447 pF and each of two region buffers 0.47 pF, and clk_smp
   reached 3.09 ns at ss_100C_1v60 against its 3.0 ns limit (run record Placement 10 and Clock tree 6). The gate
   therefore stands at its pin, and the split first level gives the four clk_smp regions a buffer each. In run
   grt-C3 the gate still drove the wire to the centre of its sinks itself, and the pin buffer beside it also
   drove 1,600 um of wire to the ungated groups, so clk_smp reached 3.54 ns. For the clocks of
   ``clock_gate_buffers`` (clk_smp and clk_core) a ``clkbuf_16`` beside the gate drives the trunk, and another
   beside it feeds the ungated groups (run record grt-A3).

   ``clock_tree_synthesis`` builds the clk_ctl tree on met3 and met4, from ``clkbuf_4``, ``clkbuf_8`` and
   ``clkbuf_16`` with a ``clkbuf_16`` root, in clusters of up to 20 sinks within 50 um, and it skips the three
   hand-built clocks from their pins on (``set_cts_config -skip_nets``).

   The hand-built trees are then balanced by measured delay at ss_100C_1v60. Every leaf whose earliest sink
   arrives more than 0.45 ns (``clock_leaf_window``) before the latest sink of its clock gets one or more
   ``clkbuf_2`` before its input, in two passes at most. The ungated registers of each hand-built clock are grouped
   by 400 um squares, and each group gets a ``clkbuf_16`` behind a chain of ``clkbuf_2``, lengthened after each
   legalization until the group arrives within one pad of the mean of the gated sinks. Once the trees stand,
   ``::clock_tree_built`` is set and the SDC is read again, so the clocks are propagated and each tree's insertion
   counts against the port budgets, which start at the clock pin. Slew and load are repaired with the test ports
   freed, setup is repaired at ss_100C_1v60 and hold at ff_n40C_1v95 with a margin of 0.1 ns, and the cells are
   legalized. The global-route stage balances the trees again on its own parasitics (see Global route).

Clock report
   ``make clock-report`` measures the late arrival of the rising edge at every register and RAM clock pin of each
   clock, in one OpenROAD session per corner with that corner alone. It prints the smallest, mean and largest
   insertion and the skew (largest less smallest) of each domain and fails when one exceeds its limit: 3.5 ns
   insertion for clk_core, 3.0 ns for the other clocks, and 0.6 ns skew for all. ``CLOCK_DB`` names another
   database and ``CLOCK_LIMITS`` overrides limits, for example ``make clock-report CLOCK_LIMITS="clk_dec=1.0
   skew=0.3"``. A routed database is extracted, a placed one is estimated.

Global route
   Signals route on met1 to met4. The stage reserves 30% of met1, 25% of met2 and 10% of met3 and met4 for pin
   access and detailed routing (``route_layer_adjustment``). Run route-5 kept 15% of met2 and 5% of met4, which cut
   the global-route overflow but doubled the detailed router's work on its first two passes, so the larger reserve
   stays (run record Route 5). The adjustments are set only in the routing stages, because the placer reads them
   too and would otherwise inflate the cells. Global routing runs ten congestion iterations and keeps the result
   even with overflow, so that the congestion report in ``build/route/reports/congestion.rpt`` can be read.

   On the global-route parasitics the hand-built clock trees are balanced again (``clock_balance_at_global_route``,
   ``flow/clock_balance.tcl``), because the routes lengthen the trunk nets unevenly and the pads of the tree stage
   no longer balance them (run cts-5). Each leaf's pads are taken back to the count that the tree stage's rule gives
   on these parasitics, and each delay chain before the ungated registers to the length that brings their mean
   arrival to that of the gated sinks. Slew, load, setup and hold are then repaired on the global-route
   parasitics, each repair outside the router's incremental mode with every net routed, and after each the new
   cells are legalized and the nets that changed are routed in an incremental pass (run record grt-A6: with that
   mode begun before it, repair_timing stopped with GRT-0228). The design is then routed again from scratch, because detours lengthen nets that placement estimated as short (run
   record Route 1). The antenna repair of this stage is a setting (``antenna_at_global_route``) and is off, because
   it reroutes every net that it changes and had not finished after 25 minutes (run record Route 3). The stage
   writes the antennas that are left to ``build/route/reports/antenna_grt.txt``.

Detailed route
   The stage first repairs slew, load, setup and hold once more on the saved global routes and reroutes only the
   nets that change, in the same order as the global-route stage (``global_route -start_incremental`` and
   ``-end_incremental`` round the legalization after each repair). The whole reroute at the end
   of the global-route stage lengthens some nets that its repair left alone, and in run route-4 one ``nand2_2``
   drove 0.52 pF and clk_core read -4.38 ns there (run record Route 4).

   ``repair_antennas`` with ``sky130_fd_sc_hd__diode_2`` then runs on the global routes for
   ``antenna_route_iterations`` iterations. With ``antenna_global_jumper_only`` at 0 it inserts diodes as well as
   jumpers (wires moved to a higher layer near the gate). The first floorplan's flow set it to 1, because diodes
   on the global routes had nearly doubled the markers of the router's first pass (run record Route 7). The SRAM
   inputs take part, because their run-time LEF gives each input a gate area. ``detailed_route`` then runs on the
   guides up to the pass ``route_end_iteration``, counted from 0 (12), and writes its markers to
   ``build/route/reports/drc.rpt`` and, every ``route_drc_report_step`` passes, to a numbered copy. The route stops
   after thirteen passes, because in run route-3 the fourteenth took about 27 minutes, mostly on one thread, to go
   from 380 to 342 markers (run record Route 3). The stage prints the router's own count of violations and saves
   the detailed routes to ``build/route/7_detailed.odb`` (``make droute``).

   Before the antenna repairs the tie cells' padding, which the legalizer keeps during the timing repairs, is set
   to none: ``repair_antennas`` puts its diodes beside the gates without it, and in run signoff-9 one tie beside a
   diode failed ``check_placement`` (a padding failure, no overlap) and stopped the stage after 9,403 s of
   detailed routing.

Antenna rounds
   ``flow/route_antenna.tcl`` reads the detailed routes and runs up to ``antenna_route_rounds`` rounds on them, a
   stage of its own so that a change here does not route again. A round counts the antenna nets and ends the loop
   when there are none. Otherwise it puts diodes on them (``repair_antennas`` with one iteration, on the detailed
   wiring, since the session has no global routes), checks the placement and runs ``detailed_route`` again up to
   the same pass, with its markers in ``build/route/reports/drc_antenna_N.rpt``. The setting is 0: in run
   signoff-10 the first round, run inside the route stage, began its router passes again from 102,371 markers and
   took 38 minutes at fourteen threads to reach 23,306 after pass 4, and the ECO stage repairs antennas on the
   detailed routes while rerouting only the nets that it changes. A round in this stage's own session has not yet
   run. The database and DEF are written as ``build/route/7_route.odb`` and ``7_route.def`` before extraction,
   because extraction drops the router's patches, and the antenna report goes to
   ``build/route/reports/antenna.txt``. Each loaded corner (setup and hold) is then extracted with the kit's
   OpenRCX rules, its SPEF is written to ``build/route/spef/``, and setup and hold are reported on it.

ECO
   The router rips up and reroutes every routed net in its first three passes, so any change on the detailed
   routes followed by ``detailed_route`` costs a whole detailed route (run record Route 8). The ECO stage therefore
   routes only what it changed, in five steps that ``make eco`` runs:

   1. ``flow/eco_extract.tcl`` extracts every corner of the routed database in a session of its own, because
      extraction orders each net's wiring anew in its session's database. ``flow/eco.tcl`` reads the routed
      database with that SPEF and repairs what ``eco_repairs`` names, with all three corners loaded, since sign-off
      times hold at each (run signoff-5 found hold misses at ss_100C_1v60 and tt_025C_1v80 that ff_n40C_1v95 did
      not show). ``antenna`` puts diodes on the nets that break an antenna rule on the detailed routes
      (``repair_antennas`` with ``-allow_congestion``, before any global route, so that it reads the detailed
      wiring). It keeps every other cell in place and takes the wiring off the nets that it changes. ``design``
      repairs slew, capacitance and fanout with the test ports freed, and ``setup`` and ``hold`` repair the timing.
      The repairs time on the extracted SPEF, with placement estimates for the nets that they create or change.
      The buffers in ``eco_small_buffers`` are kept out of the slew and setup repairs. The setup repair runs with
      ``-skip_gate_cloning``, because a clone lands where the placer finds room, and in run eco-7 the worst path
      after the reroute ran through a clone 880 um from the other loads of its input net (run record ECO 7).
      Unchanged cells are locked during legalization. Every net whose pins changed or moved loses its wiring, a
      global route that leaves every wire as it is gives the guides, and the stage writes ``build/eco/edit.def``,
      ``build/eco/edit.guide`` and the edited database ``build/eco/edit.odb``. With ``eco_repairs`` empty, the
      routed database passes through unchanged. ``make ECO_REPAIRS="antenna hold"`` takes the place of the list,
      ``ECO_REPAIRS=none`` empties it, and the stage's stamp holds the value.
   2. ``flow/eco_hold.py hold`` writes ``build/eco/held.def``, in which every routed net is a special net whose
      wiring has the same metal (each point's wire extension made explicit, each patch a segment of its size),
      and lists the nets to route: those that lost their wiring, and those whose li1 or met1 lies on a cell that
      the ECO added, resized or moved, since the router cannot reach that cell's pins through held wiring.
      ``flow/eco_hold.py guides`` guides each net that had wiring over the global-route cells of its old wiring in
      ``build/route/7_route.def``, whose tracks the held wiring leaves free, and from there to any pin outside
      them. The global-route guides alone sent such nets through cells that the held wiring fills (run record
      Route 8). A new net keeps the guides of the ECO's global route, unless they leave the box of its cells by
      more than three gcells. It is then guided over that box, widened by one gcell, on met1 to met4, because in
      run eco-11 one new net was sent round the solver's region and routed to 1.479 pF.
   3. ``flow/eco_route.tcl`` reads the held DEF and the guides in a session of its own and routes the listed nets
      in up to ``eco_route_end_iteration`` + 1 passes. The router keeps the special wiring as it is.
   4. ``flow/eco_hold.py wires`` writes the new wiring of the listed nets as wire-encoder steps, and
      ``flow/eco_load.tcl`` gives it to the edited database. It takes the old wiring off every listed net and
      builds the new one with ``dbWireEncoder`` in the order in which the DEF gives it, which makes the same wires
      as reading that DEF (290 nets of route-8 rebuilt so and written out again gave the same DEF text). It then
      counts unrouted nets and antenna nets and writes ``build/eco/loaded.odb``.
   5. ``flow/eco_clean.tcl`` (run by ``flow/eco_clean.sh``) lets the router clear what the held route left, over
      the whole database with every net regular again. One pass in the router's incremental mode rips up nothing
      that is routed and finds the markers, and the passes of ``eco_clean_passes`` (``drt::step_dr`` after
      ``detailed_route -single_step_dr``) rip up and reroute only the nets at markers, held ones among them. A pin
      that the router finds without access point (DRT-1231) stops the command. The script then takes the wiring
      off that pin's net and runs the step again, for up to four pins. The step counts antenna nets, writes
      ``8_eco.odb``, extracts each corner and reports setup and hold.

   The edited database keeps the design's hierarchy. A flat database read from the spliced DEF names its nets so
   that the timing graph does not find their parasitics, and the design is then timed almost without wires (run
   record Route 8). Run record ECO 3 and History of the first floorplan give what the stage did on the first
   floorplan's routes.

Final
   Decap cells (``decap_3`` to ``decap_12``) fill every gap that takes one, and ``fill_1`` and ``fill_2`` the rest.
   This follows routing, which is safe here because the decap cells hold nothing but li1 and the met1 rails.
   ``global_connect`` ties their supplies. The stage writes the database named in the sign-off configuration, its
   DEF, the netlist without fill and taps (also with supplies, ``beamdemod.pg.v``) and a picture.

Supply feed points
   ``make power-sources`` writes ``signoff/beamdemod.sources.toml`` from the power grid stage. It lists both ends of
   every met5 strap of each supply as a feed point of the IR check, where the chip's grid meets the block. The block
   pins cover each strap along its whole length, and a feed at every pin shape would hide the drop along the straps.
   The file is committed, and ``make power-sources`` (and so ``make signoff``) writes it again when the content of
   the power grid database or of its generator changes, not when only dates do: run signoff-10's checkout held the
   first floorplan's points, newer by date than the build, and its IR check stopped on them.

GDS
   ``flow/gds.py`` runs in KLayout. It reads the final DEF with absolute LEF paths, because the LEF paths of a
   ``.lyt`` count from the DEF's folder and a DEF read without its LEFs loses its vias with warnings only. Every
   cell is then filled from the kit's cell GDS and the SRAM GDS. The kit's layer map is copied to
   ``build/final/gds.map`` with the label datatype (5) added for the block's own pins. The script fails on a cell
   without layout and on a top cell without vias.

Hand-off
   ``make handoff`` writes the abstract LEF, then, for each corner in a session of its own, the SPEF and a
   Liberty timing model. With several corners loaded, every model would take the slow corner's clock-to-output.
   The final netlist and both SDCs are copied beside them. The models are timed from a copy of the functional
   SDC without its input driver (``set_driving_cell`` of ``buf_4``, left in ``build/handoff/model_CORNER.sdc``)
   and with a zero input transition, because ``write_timing_model`` would count the driver into every arc and a
   top that sets its own drivers would see them twice. A zero transition alone does not remove it: OpenSTA keeps
   the drive cell beside the slew. Before commit dfb67dd the models held it (40 to 80 ps in the arcs of the
   tt_025C_1v80 model of run signoff-4).

Floorplan
---------

Every macro stands against a die edge, and the standard cells fill one logic rectangle east of the snapshot column
and south of the north RAMs, the column's read and write channels, and the band of the north RAMs. The BeamDemod specification, section Floorplan, gives the sizes of the present
synthesis and the derivation of each channel, and section Logic rectangle and pins gives the pin counts. The
first floorplan, a 2x2 snapshot cluster with ``u_est`` and ``u_wgt`` east of it, is described in History of the
first floorplan (``runs/history.rst``).

The core is sized for 46% utilization of standard cells and macros in a 1.5:1 rectangle with the long edges north
and south (``target_utilization``; at 45% the present RTL's die would exceed the specification's goal). The cell area is taken after the scan flops are swapped in, and the core is rounded up to whole sites
and rows. If that core is lower than the snapshot column, it is raised to the column's height and widened to keep
1.5:1. The die adds 16.1 um at the east and west edges and 10.88 um at the north and south edges. The floorplan
script prints each step.

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.45}, \qquad
   W_{core} = \sqrt{1.5\,A_{core}}, \qquad H_{core} = \max\left(\frac{W_{core}}{1.5},\ H_{column}\right)

.. math::

   H_{column} = 4\,H_{snap} + 2\,C_{outer} + 2\,C_{read} + C_{write,min} + C_{slack}

Where the column sets the height, the width becomes :math:`1.5\,H_{core}`. The channel heights are settings in
the floorplan section of ``flow/config.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Channel
   * - ``west_channel``
     - between the west core edge and the snapshot column, routed
   * - ``outer_channel``
     - south of ``u_snap0``, north of ``u_snap3`` and north of the north RAMs, routed
   * - ``read_channel``
     - between ``u_snap0`` and ``u_snap1``, and between ``u_snap2`` and ``u_snap3``
   * - ``write_channel_min``
     - least height between ``u_snap1`` and ``u_snap2``, which takes whatever height the core leaves
   * - ``channel_slack``
     - height kept in the column for the alignment of the RAMs to the global-route grid
   * - ``table_gap_min``
     - least gap between neighbours in the north band, from the column to ``u_plan``
   * - ``east_channel``
     - between ``u_plan`` and the east core edge, routed

The macros are placed as follows.

- The four snapshot RAMs stand in one column ``west_channel`` inside the west core edge, from the south
  ``u_snap0`` (R0), ``u_snap1`` (MX), ``u_snap2`` (R0) and ``u_snap3`` (MX). The read ports of ``u_snap0`` and
  ``u_snap1`` face each other across one read channel, and those of ``u_snap2`` and ``u_snap3`` across the other.
  The write ports of ``u_snap1`` and ``u_snap2`` share the write channel in the middle of the column, where the
  capture stage and the west pins are. The write ports of ``u_snap0`` and ``u_snap3`` face the core edge across
  the outer channels.
- ``u_est``, ``u_wgt`` and ``u_plan`` stand in that order along the north edge east of the column, all mirrored
  (MX) so that their read ports face the logic, with ``outer_channel`` between them and the north core edge. After
  ``east_channel`` is kept east of ``u_plan``, the rest of the band's width is shared equally between the three
  gaps west of each RAM.
- Each RAM is placed with the edge that holds its read port's pins 0.8 to 1.5 um beyond a multiple of 6.9 um (the
  global-route cell), so that the cell row holding those pins is nearly free. That is the top edge of an upright
  RAM, which the column moves up, and the bottom edge of a mirrored one, which the north RAMs move down. Every met3
  pin is on a met3 track where the offset allows, and the x position is on the placement site grid. Aligning the
  top edge of every RAM instead put ``u_est``'s pin edge 3.93 um above a line in run route-4, and that run left
  244 of its 375 router markers at one corner of that edge (run records Route 4 and Place 8).
- Each macro has a 10 um halo. Rows are cut under the macros and halos, and every stack of rows beside a macro is
  either absent or at least 14 um tall, so that it holds taps. Tap cells stand every 14 um.
- Hard placement blockages cover the routed channels south and north of the column. No cell, repair buffers
  included, is placed there. The read and write channels of the column carry no blockage, since the capture
  registers and the capture stage sit in them. With soft blockages instead, legalization and repair put 470 cells
  into the routed channels in run place-10, register-port flops among them (run record Placement 10 and Clock tree
  6). The band of the north RAMs (the gaps between them and the channel above them) keeps its rows, so that the
  register port's port 0 logic and the repeaters of the RAMs' port 0 outputs stand beside their pins (run record
  grt-N1). Global placement can leave tie cells and pin drivers over a blockage, which the legalizer cannot move
  that far, so every stage legalizes through ``legalize`` (``flow/common.tcl``), which first moves each movable
  cell whose centre lies on a blockage to the nearest point of the logic rectangle.

The pins are placed on their edges in groups, in the order that the script lists them, on met3 on the west and east
edges and on met2 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Where
   * - west
     - ``smp_*``, ``clk_smp``, ``rst_smp_n``
     - beside the write channel between ``u_snap1`` and ``u_snap2``, clear of their halos
   * - east
     - ``llr_*``, ``clk_dec``, ``rst_dec_n``
     - within 100 um of the middle height of the logic rectangle
   * - north
     - ``reg_*``, ``clk_ctl``, ``rst_ctl_n``
     - in the gap between ``u_wgt`` and ``u_plan``, clear of their halos
   * - south
     - ``clk_core``
     - within 5 um of the middle of the clk_core sinks' span, from the column's west edge to the east core edge
   * - south
     - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in*``
     - 10 to 150 um west of that middle
   * - south
     - ``scan_out*``
     - 10 to 150 um east of that middle

``make check-floorplan`` holds the floorplan and the placed design (``build/place/4_place.odb``, or
``PLACED_DB``) to these targets:

- utilization at the floorplan within 2 points of ``target_utilization`` (46%), taps and scan flops included
- die aspect within 1% of 1.5:1 with the long edges north and south
- the orientation of every RAM, and every macro fixed, inside the core, on the 5 nm grid, apart from the others
  and with a halo of at least 10 um
- the snapshot column against the west edge in order from the south, with its read channels, write channel and
  outer channels at least as high as their settings (within 1 um)
- ``u_est``, ``u_wgt`` and ``u_plan`` against the north edge in that order, each at least ``table_gap_min`` east
  of its west neighbour, and ``u_plan`` at least ``east_channel`` off the east edge
- a logic rectangle that holds no macro, and no placed cell outside it other than in the column's read and write
  channels and in the band of the north RAMs outside their halos
- hard placement blockages over the two routed channels south and north of the column
- rows beside macros absent or at least 14 um tall, and taps present
- every signal pin on its edge, the west pins beside the write channel, the north pins between ``u_wgt`` and
  ``u_plan``, and ``clk_core`` within 20 um of the middle of its sinks' span
- signals on met1 to met4 in the settings and the database, and no signal pin above met4

It also checks the scan chains, as described under Scan.

``make check-floorplan-bad`` proves that the check catches a broken floorplan. ``tests/floorplan/bad_floorplan.tcl``
takes a copy of ``build/place/4_gpl.odb``, moves ``u_wgt`` into the middle of the core, turns ``u_snap1`` to R0 and
moves the ``clk_core`` pin to the east end of the south edge, and writes ``build/place/bad_floorplan.odb``. The
floorplan check must then fail on that database, and its log (``build/place/check_floorplan_bad.log``) must hold a
failure for the orientation of ``u_snap1``, for ``u_wgt`` against the north edge, for the logic rectangle and for
the ``clk_core`` pin.

``make check-floorplan-band-bad`` proves that the check refuses cells where the band of the north RAMs ends.
``tests/floorplan/bad_band.tcl`` takes a copy of ``build/place/4_place.odb``, moves one ``u_regs`` cell into the
halo under ``u_wgt`` and another onto the blocked channel north of the column, and writes
``build/place/bad_band.odb``. The check must then fail on that database and count both cells outside the places
that it allows. ``make signoff`` runs it among the own checks.

``make check-place-bad`` proves that the placement checks catch each fault. ``tests/place/bad_place.tcl`` takes a
copy of ``build/place/4_gpl.odb``, moves ``u_snap1`` onto ``u_snap0`` and takes the first cell's VPWR pin off
its net, and writes a copy of the functional SDC without the output delays of ``reg_ack``, ``reg_err`` and
``reg_rdata`` and without the ``set_max_delay`` on the request into ``u_regs/u_req_sync``. The checks must then
fail on that database and SDC (log in ``build/place/check_place_bad.log``) with exactly four FAIL lines, each
beside its cause: the unconstrained ``reg_ack``, the unbounded crossing at ``u_req_sync``, the overlap of
``u_snap1`` and ``u_snap0``, and the open VPWR pin.

``make check-drv`` times the placed database (or ``DRV_DB``) at ss_100C_1v60 with placement parasitics and with the
case analysis on ``test_mode`` and ``scan_en`` lifted. It counts the slew and capacitance violations of the whole
design, then walks ``scan_en`` and ``test_mode`` from their ports through every buffer and fails if a pin on the way
is a violator. It prints the largest fanout and the worst slew it met on each net. With ``DRV_BAD=1`` it first
puts every scan flop's ``SCE`` pin back on the ``scan_en`` port net, and must fail.

Corners and parasitics
----------------------

The flow knows three corners: ss_100C_1v60 for setup with maximum RC, tt_025C_1v80, and ff_n40C_1v95 for hold with
minimum RC. The floorplan and power grid stages load all three, and placement loads the setup corner. The SRAM Liberty is the typical view at every corner, derated by 10% in the constraints,
so every figure that involves an SRAM path is an estimate. Wire RC for placement is taken from the kit's OpenRCX
rules for each corner: the resistance of a minimum-width wire, and the capacitance to ground plus two neighbours at
twice the minimum spacing. Via resistance comes from the technology LEF.

Constraints
-----------

``constraints/beamdemod_func.sdc`` and ``constraints/beamdemod_shift.sdc`` hold the two modes. Both are arranged by
clock and then by interface, and each exception has its reason above it. Port delays count from the clock's edge
at its pin (``-clock`` with no reference pin), as the specification times every port, so each tree's insertion
counts against the budget and input hold is repaired by delay at the inputs. A stage that runs after the tree sets
``::clock_tree_built`` to 1 and reads the file again, which propagates the clocks.

The four clocks are asynchronous, and no clock groups are used. Every crossing has ``set_max_delay 10
-ignore_clock_latency`` from its source clock or registers to the first stage of its synchronizer, or to the
registers that take data held stable behind a synchronized handshake, with ``set_false_path -hold`` on the same
paths. Each reset pin is bounded the same way to its synchronizer.

Scan
----

The flops are swapped for scan flops at the floorplan, so that the core is sized and placement is timed with them.
The placement stage stitches them into eight chains right after global placement (``flow/scan_stitch.tcl``), so that
``repair_design`` buffers the links along with the rest of the design. ``scan_en``, which drives every scan flop, gets
its buffer tree by location first (see Placement). ``repair_design`` runs with the case analysis on ``test_mode`` and
``scan_en`` lifted in every stage that calls it (placement, clock tree, global route, route and ECO), because it
skips a constant net. With the case analysis left on after placement, run signoff-6 read the SCE pins of one
``scan_en`` leaf at 4.1 ns against 1.5 ns at ss_100C_1v60 (run record ECO 3). The SRAMs are not on the chains. The chain lengths below are those of run scan-1.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (run scan-1)
   * - 0 to 4
     - ``clk_core``
     - 3,668, 3,668, 3,668, 3,668 and 3,667
   * - 5
     - ``clk_smp``
     - 706
   * - 6
     - ``clk_dec``
     - 148
   * - 7
     - ``clk_ctl``
     - 161

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. A chain holds the flops of one clock only, so no lockup latch
is needed. The script asks the timer for the clock at each flop's clock pin, which it traces through the root clock
gates to the port. The flops of each clock are ordered in a serpentine of horizontal bands, and the ``clk_core``
serpentine is cut into five chains of equal length. Each chain is turned so that its ends lie nearer its ports, and
the tie that held ``scan_out`` low in the RTL is removed. The last flop reaches ``scan_out[i]`` through an AND gate
with ``test_mode`` (``scan_out_gate_i``), so that in functional mode the port stays low as in the RTL and carries no
path from the clk_core tree. The check of the placed database follows the gate's data input.

A chain must not end on the first stage of a synchronizer (``stage1_q`` of ``bd_sync``, ``stage_q[0]`` of
``bd_reset_sync``), nor on a flop whose data comes from another clock, a macro or a port, because the crossing check
of sign-off would then see a first stage that drives a port. Where the last flop is such a flop, the nearest allowed
flop of the chain is moved to the end, and the log names both.

In test mode (``test_mode`` high) the reset synchronizers and FIFO pointer resets are bypassed and the root clock
gates are open. While ``scan_en`` is high, every flop takes its ``SCD`` input. The shift mode constraints clock all four
domains at 25 MHz, hold ``test_mode``, ``scan_en`` and the resets high, and time ``scan_in[i]`` and ``scan_out[i]``
against the clock of chain i.

OpenROAD's own ``execute_dft_plan`` is not used. On a copy of the placed design with ``-max_chains 8 -clock_mixing
no_mix`` it built fourteen chains (eight on ``clk_core``, four on ``clk_smp``), added ports of its own
(``scan_in_0`` to ``scan_in_13``, ``scan_enable_0``) beside those of the RTL, and has no setting that binds a chain to
a port or that keeps a flop off the end of a chain.

``make check-floorplan`` walks each chain on the placed database from ``scan_in[i]`` through the repair buffers to
``scan_out[i]``, apart from the stitching script. It fails unless every flop of chain i is clocked from the port of
its clock (through buffers and clock gates), every scan flop lies on exactly one chain, ``scan_en`` reaches every
``SCE`` pin, and no chain ends on a synchronizer's first stage or on a flop fed from another domain.

``make scan-sim`` (``tests/scan/run.sh``) writes a gate netlist from the placed database, or from ``SCAN_DB``, and
simulates it in Icarus Verilog with the kit's functional cell models (``-DFUNCTIONAL -DUNIT_DELAY=#1``) and the SRAM
models. With ``test_mode`` and ``scan_en`` high and the resets released, it shifts a PRBS-16 pattern of twice the
chain length plus 64 bits through all eight chains at once, each on its own clock (periods of 40, 42, 44 and 46 ns
for ``clk_core``, ``clk_smp``, ``clk_dec`` and ``clk_ctl``). Each chain must return the pattern after exactly the
length in ``scan_chains.txt``. ``tests/scan/run.sh --cut C:N`` shifts chain C alone in a scratch netlist under
``build/scan/cut/`` whose link into flop N of that chain is cut, and must fail (``--bad`` does so for flop 50 of
chain 6).
