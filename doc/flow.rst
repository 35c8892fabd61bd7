Implementation flow
===================

BeamDemod is implemented as one flat block in sky130hd by its own Yosys and OpenROAD scripts, one script per stage.
Each stage reads the database of the stage before it and writes its own under ``build/``, so that any stage can be
rerun or opened on its own. Make drives the stages.

Running the flow
----------------

Run ``make`` from the root of the repository. It builds every stage through placement and then checks the placed
design against the floorplan targets. ``make THREADS=4`` sets the OpenROAD thread count (8 by default). A run with
the same inputs at the same thread count gives the same result.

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
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``, ``flow/image.tcl``
     - ``build/place/4_place.odb``, ``build/place/4_place.png``, reports in ``build/place/reports/``
   * - ``check-floorplan``
     - ``flow/check_floorplan.tcl``
     - pass or fail of each floorplan target and of the scan chains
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
     - ``flow/grt.tcl``
     - ``build/route/6_grt.odb``, congestion and antenna reports in ``build/route/reports/``
   * - ``route``
     - ``flow/route.tcl``
     - ``build/route/7_route.odb``, its DEF and SPEF per corner in ``build/route/spef/``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``build/eco/8_eco.odb``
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

Note that the thread count is part of every stamp from the floorplan onwards. To run the later stages at another
thread count on a placed database from elsewhere, hold the placed database with make's ``-o`` option, for example
``make -o build/place/4_place.odb cts THREADS=6``.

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
   the levels. Multipliers are Booth encoded, carry chains are mapped to Han-Carlson prefix adders, and ABC maps
   at the slow corner with the project's script ``flow/abc_map.abc``, which maps for delay and recovers area only
   where delay allows. ABC's default script with a delay target recovered area until every path of a unit was as
   long as its longest one (run record Synthesis 2). ``flow/unit_sta.sh MODULE`` synthesizes one unit alone with
   the same script and times it at ss_100C_1v60 with no wires, which is the quick check while pipelining. Every flop bit is named after its
   register (``stage1_q[3]_reg``), so that constraints and equivalence checks can find it. Tie cells replace
   constants.

   The names must also hold the RTL's contents, because the rtl check of the sign-off command pairs registers by
   name. Arrays that become flops therefore go through the memory passes without trimming or widening their words
   and without flops merged into their read ports, since a widened word of ``u_covariance.latched`` took the name
   of an RTL word that it did not hold. Registers with the same next state are kept apart until the flops are
   mapped, so that each RTL register has its own flop. This adds 191 flops and 0.6% to the cell area of the frozen
   RTL's netlist.

Floorplan
   The netlist is read, every flop is replaced by its scan flop, and the core is sized from the resulting cell area
   and the macro area. The macros, halos, rows, taps, soft blockages and pins are then placed as described below.
   Signals are limited to met1 to met4, and met5 carries power only.

Power grid
   The grid has met1 rails, met4 straps at 27.14 um and met5 straps at 27.2 um. Each SRAM joins the grid through its
   met4 supply rings (vccd1 and vssd1), which the met5 straps cross. The block is fed over its met5 straps. The stage
   fails unless ``check_power_grid`` passes on VPWR and VGND.

Placement
   Global placement runs at a target density of 0.5 in routability mode, with one site of padding on each side
   of every solver cell, because the solver's operand crossbars held almost all of the global-route overflow
   (run record Placement 5). Soft partial blockages (``place_partial_blockages``) hold it to half of the sites
   south and east of the south-east corner of ``u_wgt`` and to 70% of the sites in the south-east of the solver,
   where global routing overflowed most and ran wires over the RAM (run record Placement 6). Legalization and
   repair buffers may use every site there. Placement regions (``unit_regions``) hold the solver east of the RAMs
   and the covariance under the RAM rows during global placement and are then removed, because the detailed placer
   keeps every other cell out of a region. A third region for ``bd_llr_out`` next to the LLR pins made global
   placement diverge, so the pins are placed where that unit lands, below ``u_plan``. Without them the synthesis of run rtl-1 moved both units and global
   routing overflowed by up to 40,000 (run record Placement 7). Timing-driven placement is a
   setting (``place_timing_driven``). It is off while the RTL is well above its planned size, because each of its
   net reweightings repairs the whole design once, which at the present size takes longer than the rest of the
   stage. Global placement is followed by scan stitching (see Scan), the buffer trees below, a ``buf_4`` between
   every port but the clocks and its logic (``buffer_ports``, with the test ports freed from their case analysis,
   which it would skip), ``repair_design``, one
   pass of ``repair_timing`` for setup at the slow corner, detailed placement and ``check_placement``. The stage
   loads the setup corner alone, because ``repair_design`` with all three corners loaded is many times slower, so
   hold is judged after the clock tree. Setup is reported at ss_100C_1v60 with placement parasitics and ideal
   clocks, for each clock and for the recovery checks (group ``asynchronous``) and the crossings (group ``path
   delay``). The stage fails on an unconstrained endpoint, a crossing without a bound, a constraint that matches
   nothing, an illegal macro or an unconnected supply. It also writes a picture of the placed design, with each unit
   in its own colour, to ``build/place/4_place.png``.

   The nets in ``fanout_trees`` (``scan_en`` and ``sample_valid``) are driven through buffer trees that
   ``flow/fanout_tree.tcl`` builds by location before ``repair_design``. The sinks are split in halves across the
   longer side of their bounding box until each group has at most the leaf size, and each group gets a buffer at
   its centre. The buffers are grouped the same way, level by level, until the driver has at most the branch size
   of loads. ``repair_design`` then sees no net of more than 32 loads on these trees and fixes only slew and
   load on them. Left to itself, it buffered the 20,514 ``SCE`` pins of ``scan_en`` one buffer at a time and
   re-estimated the whole net after each (37 minutes of a 51-minute stage), and it drove the 1,419 loads of
   ``sample_valid`` through a chain of 14 buffers.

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
   * - ``check_setup.txt``, ``check_placement.txt``
     - what the two checks found
   * - ``scan_chains.txt``
     - clock, length, estimated wire and end flops of each scan chain
   * - ``drv.txt``
     - the slew and capacitance violators that ``make check-drv`` found

Clock tree
   The stage loads the setup and hold corners only. It first places the root gates (``sky130_fd_sc_hd__sdlclkp_4``
   in ``u_clkctl``). The clk_core and clk_smp gates go to the centre of the bounding box of their gated nets, and the
   clk_dec gate stands 20 um inside its pin. The ungated clk_core registers (enable, stopped and request flops of
   ``u_clkctl`` and the reset handshake flops of both FIFOs) are moved next to the gate. The reset synchronizer
   stays by the ``rst_core_n`` pin, because its input comes straight from the port. A ``clkbuf_16`` is inserted at
   the clk_core and clk_smp pins, because the input driver of the constraints (``buf_4``) is too weak for the
   trunk to the gate.

   The gated trees of clk_core, clk_smp and clk_dec are built by the script (``clock_regional_trees``). The sinks
   behind the gate, RAM clock pins included, are split into regions of equal sink count, level by level (clk_core:
   one root, then 2 x 2 regions, then 3 x 3 in each; clk_smp: 1 x 2; clk_dec: none), and each region gets one
   ``buf_16`` at the centre of its sinks. Each last region is cut into leaves, each driven by a ``clkbuf_16``, so
   every gated sink sees the same number of stages: a group is halved at its median along the longer side of its
   bounding box until it holds at most 40 sinks within a 150 um square (``clock_leaf_size``,
   ``clock_leaf_span``). In the flow of runs route-4 and place-8 the leaves were cut by count into strips and spanned up to 814
   um across RAMs; on the same placement the halving took clk_core's skew at global route from 4.02 to 1.78 ns at
   ss_100C_1v60 (runs place-8 and cts-4). ``clock_tree_synthesis`` builds the clk_ctl tree on met3 and met4, from
   ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` with a ``clkbuf_16`` root, in clusters of up to 20 sinks within
   50 um, and it skips the three hand-built clocks from their pins on (``set_cts_config -skip_nets``).

   The hand-built trees are then balanced by measured delay at ss_100C_1v60. Every leaf whose earliest sink
   arrives more than 0.45 ns before the latest sink of its clock gets one or more ``clkbuf_2`` before its input,
   two passes at most. The ungated registers of each of the two clocks are grouped by 400 um squares, and each
   group gets a ``clkbuf_16`` behind a chain of ``clkbuf_2``, lengthened after each legalization until the group
   arrives within one stage of the mean of the gated sinks. Once the trees stand, ``::clock_tree_built`` is set
   and the SDC is read again, so the clocks are propagated and each tree's insertion counts against the port budgets,
   which start at the clock pin. Setup is then repaired at ss_100C_1v60 and hold at ff_n40C_1v95 with a margin of 0.1 ns,
   and the cells are legalized.

Clock report
   ``make clock-report`` measures the late arrival of the rising edge at every register and RAM clock pin of each
   clock, in one OpenROAD session per corner with that corner alone. It prints the smallest, mean and largest
   insertion and the skew (largest less smallest) of each domain and fails when one exceeds its limit: 3.5 ns
   insertion for clk_core, 3.0 ns for the other clocks, and 0.6 ns skew for all. ``CLOCK_DB`` names another
   database and ``CLOCK_LIMITS`` overrides limits, for example ``make clock-report CLOCK_LIMITS="clk_dec=1.0
   skew=0.3"``. A routed database is extracted, a placed one is estimated.

Global route
   Signals route on met1 to met4. The route stage reserves 30% of met1, 25% of met2 and 10% of met3 and met4 for
   pin access and detailed routing (run record Placement 5 compares 30% and 25% on met1 and met2 with 45% and 35%).
   Run route-5 kept 15% of met2 and 5% of met4: its global-route overflow fell from 1,966 to 225, but the detailed
   router needed twice the work on its first two passes, so the larger reserve came back (run record Route 5). These adjustments are
   set only here, because the placer reads them too and would otherwise inflate the cells. Global routing runs ten
   congestion iterations and keeps the result even with overflow, so that the congestion report in
   ``build/route/reports/congestion.rpt`` can be read. Slew, load, setup and hold are then repaired on
   global-route parasitics, the cells are legalized and the design is routed again from scratch, because detours
   around the solver lengthen nets that placement estimated as short (run record Route 1).
   ``repair_antennas`` with ``sky130_fd_sc_hd__diode_2`` is a setting (``antenna_iterations``). The SRAM inputs
   take part, because their run-time LEF gives each input a gate area. The repair at global route reroutes every
   net that it changes. On the placement of run place-7 its first iteration inserted 9,428 diodes and 2,278
   jumpers on 1,740 nets, and the reroute had not finished after 25 minutes, so ``antenna_at_global_route`` is 0
   and antennas are repaired later (see Detailed route and ECO).

Detailed route
   The stage first repairs slew, load, setup and hold once more on the saved global routes and reroutes only the
   nets that change (``global_route -start_incremental`` and ``-end_incremental``). The whole reroute at the end
   of the global-route stage lengthens some nets that its repair left alone, and on run route-4 one ``nand2_2``
   drove 0.52 pF and clk_core read -4.38 ns there. The second round touched 651 nets and left setup and hold met
   on global-route parasitics (run record Route 4). One iteration of ``repair_antennas`` then moves the wires of
   nets that break an antenna rule to a higher layer near the gate (jumpers, ``antenna_global_jumper_only``), which
   on route-6's global routes took 2,569 antenna nets to 1,760. Diodes are left to the ECO stage: on the same
   global routes, the router met 57,395 markers at 30% of its first pass with jumpers and diodes, 33,163 with
   jumpers only and 30,357 without the step (run record Route 7). ``detailed_route`` then runs on the guides up to
   the pass ``route_end_iteration``, counted from 0 (12), and writes its markers to ``build/route/reports/drc.rpt``
   and, every ``route_drc_report_step`` passes, to a numbered copy. In run route-3 the markers fell from 127,614
   after the first pass to 380 after the thirteenth, and the fourteenth took 27 minutes on one thread for 34 more,
   so the stage stops after thirteen. The database and DEF are written before extraction, because extraction drops
   the router's patches. Each corner is then extracted with the kit's OpenRCX rules, its SPEF is written to
   ``build/route/spef/``, and setup and hold are reported on it.

ECO
   The router rips up and reroutes every routed net in its first three passes, so any change on the detailed
   routes followed by ``detailed_route`` costs a whole detailed route: an antenna repair on route-4's routes that
   left 146,195 of 149,433 nets wired met the same markers in the first pass as a route from nothing (28,235 at
   30%). The ECO stage therefore routes only what it changed, in five steps that ``make eco`` runs:

   1. ``flow/eco_extract.tcl`` extracts every corner of the routed database in a session of its own (extraction
      orders each net's wiring anew in its session's database, so it stays out of the session that edits), and
      ``flow/eco.tcl`` reads the routed database with that SPEF and repairs what ``eco_repairs`` names,
      with all three corners loaded, since sign-off times hold at each (run signoff-5 found hold misses at
      ss_100C_1v60 and tt_025C_1v80 that ff_n40C_1v95 did not show, among them ``scan_in[1]`` into a flop's SCD by
      0.73 ns). ``antenna`` puts diodes on the nets that break an antenna rule on the detailed
      routes (``repair_antennas`` with ``-allow_congestion``, in a session without global routes, so that it reads
      the detailed wiring, keeps every other cell in place and takes the wiring off the nets that it changes);
      ``design`` repairs slew, capacitance and fanout, ``setup`` and ``hold`` the timing. Unchanged cells are
      locked during legalization. Every net whose pins changed or moved loses its wiring, the incremental global
      route gives it guides, and the stage writes ``build/eco/edit.def``, ``build/eco/edit.guide`` and the edited
      database ``build/eco/edit.odb``. With no repair named, the routed database passes through unchanged.
   2. ``flow/eco_hold.py hold`` writes ``build/eco/held.def``, in which every routed net is a special net whose
      wiring has the same metal (each point's wire extension made explicit, each patch a segment of its size),
      and lists the nets to route: those that lost their wiring, and those whose li1 or met1 lies on a cell that
      the ECO added, resized or moved, since the router cannot reach that cell's pins through held wiring.
      ``flow/eco_hold.py guides`` guides each of them over the global-route cells of its old wiring in
      ``build/route/7_route.def``, whose tracks the held wiring leaves free, and from there to any pin outside
      them; a new net keeps the incremental global route's guides. With those guides alone, 3,238 nets rerouted
      after an antenna repair on route-4's routes met 41,102 markers after four passes, as they ran through
      cells that the held wiring fills.
   3. ``flow/eco_route.tcl`` reads the held DEF and the guides in a session of its own and routes the listed nets
      in up to ``eco_route_end_iteration`` + 1 passes; the router keeps the special wiring as it is.
   4. ``flow/eco_hold.py wires`` writes the new wiring of the listed nets as wire-encoder steps, and
      ``flow/eco_load.tcl`` gives it to the edited database: it takes the old wiring off every listed net and
      builds the new one with ``dbWireEncoder`` in the order in which the DEF gives it, which makes the same wires
      as reading that DEF (290 nets of route-8 rebuilt so and written out again gave the same DEF text). It then
      counts unrouted nets and antenna nets and writes ``build/eco/loaded.odb``.
   5. ``flow/eco_clean.tcl`` (run by ``flow/eco_clean.sh``) lets the router clear what the held route left, over
      the whole database with every net regular again: one pass in the router's incremental mode rips up nothing
      that is routed and finds the markers, and the passes of ``eco_clean_passes`` (``drt::step_dr`` after
      ``detailed_route -single_step_dr``) rip up and reroute only the nets at markers, held ones among them. A pin
      that the router finds without access point (DRT-1231) stops the command; the script then takes the wiring
      off that pin's net and runs the step again, for up to four pins. The step counts antenna nets, writes
      ``8_eco.odb``, extracts each corner and reports setup and hold.

   ``make eco-hold-test`` checks the DEF tool on a small case (``tests/ecohold/run.py``).

   The edited database keeps the design's hierarchy. Up to commit 0b6e92c the stage read the spliced DEF into a
   new database instead, which is flat: its net and instance names hold the hierarchy's ``/``, and the SPEF that
   extraction writes for it names them so that the timing graph does not find them. With route-8's DEF read so
   and its SPEF read back, ``report_parasitic_annotation`` found 163,355 drivers without parasitics; on route-8's
   database with its own SPEF it found 14,062, all of them outputs that drive nothing (``Q_N``, the tree's dummy
   loads). The design was thus timed almost without wires, which was the 2 ns move from setup to hold that run
   eco-2 showed and that loading route-8's own DEF showed too (run record Route 8).

   ``eco_repairs`` names antenna, design, setup and hold from commit 41d3cf0; with an empty list the stage passes
   the routed database through. Runs eco-3 to eco-5 took it over route-8's routes (run record ECO 3): the repairs
   reach what they aim at on route-8's parasitics (antenna nets 1,870 to 278 after the reroute; setup -1.421 to
   -0.397 ns; hold +0.100 ns or more at every corner), but the held route leaves 3,487 to 4,248 router markers,
   most where a rerouted net's new pin access meets held met1, and the rerouted nets' detours read setup -2.765
   to -2.982 ns after the load. On eco-3's load the router's passes of step 5 found 2,093 markers and took them to
   790 in eleven passes (run record ECO 3).

   Two other ways were tried and left out. Routing the edit straight in the routed database, without the held DEF
   (steps 2 to 4), met about 150,000 markers in the router's first pass (run eco-6, run record ECO 3). A second
   round of design, setup and hold repairs on the cleaned database read setup -0.951 ns after its edit and -4.178
   ns once its nets were routed, through a buffer on the input net of one of the first round's clones, 880 um
   from its driver (run eco-7, run record ECO 7). That clone is why the setup repair runs with
   ``-skip_gate_cloning``: without cloning the edit read the same setup (run eco-8, -0.388 ns at 14 endpoints
   against eco-3's -0.397 ns at 10).

Final
   Decap cells (``decap_3`` to ``decap_12``) fill every gap that takes one, and ``fill_1`` and ``fill_2`` the rest.
   This follows routing, which is safe here because the decap cells hold nothing but li1 and the met1 rails.
   ``global_connect`` ties their supplies. The stage writes the database named in the sign-off configuration, its
   DEF, the netlist without fill and taps (also with supplies, ``beamdemod.pg.v``) and a picture.

Supply feed points
   ``make power-sources`` writes ``signoff/beamdemod.sources.toml`` from the power grid stage. It lists both ends of
   every met5 strap of each supply as a feed point of the IR check, where the chip's grid meets the block. The block
   pins cover each strap along its whole length, and a feed at every pin shape would hide the drop along the straps.
   The file is committed and ``make signoff`` writes it again.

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

The die is sized for 45% utilization of standard cells and macros in a 1.5:1 rectangle with the long edges north and
south. The cell area is taken after the scan flops are swapped in, and the core is rounded up to whole rows and
sites. The die adds 16.1 um at the east and west edges and 10.88 um at the north and south edges, which keeps its
aspect ratio at 1.5:1.

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.45}, \qquad
   W_{core} = \sqrt{1.5\,A_{core}}, \qquad H_{core} = W_{core} / 1.5

The floorplan script prints the derivation. On the first synthesis of the complete RTL (about 142,000 cells) it reads
as follows. The RTL is still larger than planned, so these sizes will shrink when it settles.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, with scan flops
     - 1,163,288 um² (1,026,618 um² before the scan flops)
   * - seven SRAMs
     - 1,710,292 um²
   * - core
     - 3,095.34 x 2,064.48 um (6,385,733 um²)
   * - die
     - 3,127.54 x 2,086.24 um, 1.499:1
   * - utilization at the floorplan (taps included)
     - 46.2%

The RAM pins decide the macro placement. Unrotated, each RAM has its port 1 read data along the top edge and its
port 0 data along the bottom edge, with the port 0 controls at the bottom left and the port 1 address at the right.

- The four snapshot RAMs form a 2x2 cluster in the west half. The top pair is mirrored (MX) and the bottom pair is
  unrotated (R0), so that all four read buses face one horizontal channel between the rows. The channel is 250 um
  tall (253 um after the grid alignment below) so that the combiner's capture registers sit under each bus and reach the multiplier array in the middle of
  the channel in one cycle.
- Port 0 of each row faces the outer core edge, with the rest of the core height between them (about 490 um on the
  first synthesis) for the capture logic.
- The two macros of a row stand 90 um apart, because that gap alone reaches the port 0 controls of one macro and
  the read address of the other. The west column stands 60 um off the west core edge, since its port 0 controls face
  that way.
- ``u_est`` (mirrored) and ``u_wgt`` (unrotated) stand in one column east of the cluster, over and under the
  channel, which continues east to the LLR pins. The solver reads ``u_est`` from the channel, and the combiner
  reads ``u_wgt`` from it.
- ``u_plan`` (mirrored) stands in the north-east corner, 60 um from both core edges, with port 0 facing the register
  pins.
- Each RAM is placed with the edge that holds its read port's pins 0.8 to 1.5 um beyond a multiple of 6.9 um
  (the global-route cell), so that the cell row holding those pins is nearly free: the top edge of an unrotated
  RAM lies that far above such a line, the bottom edge of a mirrored one that far below it. Every met3 pin is on a
  met3 track, and the x position is on the placement site grid. Up to run route-5 the flow aligned the top edge of
  every RAM, which put ``u_est``'s pin edge 3.93 um above a line, with the cell row of its 34 pins 57% covered;
  global route overflowed at that edge's east corner, and run route-4 left 244 of its 375 router markers there.
- Each macro has a 10 um halo. Rows are cut under the macros and halos, and every stack of rows beside a macro is
  either absent or at least 14 um tall, so that it holds taps. Tap cells stand every 14 um.
- A soft placement blockage covers every channel of 100 um or less between a macro and a neighbour or the core
  edge, because the placer otherwise fills those channels and global routing overflows at their mouths. Repair
  buffers may still go there, and routing is never blocked.

The pins are placed on their edges in groups, in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Where
   * - west
     - ``smp_*``, ``clk_smp``, ``rst_smp_n``
     - mouth of the snapshot channel
   * - east
     - ``llr_*``, ``clk_dec``, ``rst_dec_n``
     - east end of the channel
   * - north
     - ``reg_*``, ``clk_ctl``, ``rst_ctl_n``
     - over ``u_plan``
   * - south
     - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - middle of the south edge

``make check-floorplan`` holds the floorplan and the placed design to these targets: utilization at the floorplan
within 2 points of 45%, die aspect within 1% of 1.5:1 with the long edges north and south, the orientation of every
RAM, macros fixed, inside the die, on the 5 nm grid and apart, a halo on every macro, the channel and gap sizes
above, rows beside macros absent or at least 14 um tall, taps present, every pin on its edge, and signals on met1 to
met4. It also checks the scan chains, as described under Scan.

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
skips a constant net. Up to commit a44893f the last three left the case analysis on, and run signoff-6 found the
131 SCE pins of one ``scan_en`` leaf (a ``buf_4`` over 280 by 480 um) at 4.1 ns against 1.5 ns at ss_100C_1v60;
with the test ports freed, the ECO's ``repair_design`` on route-8's routes made that leaf a ``buf_12`` (run
eco-6). The SRAMs are not on the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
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
