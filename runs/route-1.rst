Route 1: the first full pass on the frozen RTL
==============================================

The frozen RTL (commit 662dbe9) was built from synthesis in a clean build folder with ``make place
THREADS=8``, and then taken through ``make -o build/place/4_place.odb route THREADS=8`` and the stages
after it. Placement ran with the settings of run record Placement 5 (routability-driven, the solver's
cells padded) and the stitched scan chains of run record Scan 1. The tree ran with ``flow/cts.tcl`` of
run record Clock tree 2. Setup is timed at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% OCV and
propagated clocks after the tree.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup WNS / TNS (ns)
     - clk_core hold WNS (ns)
     - Other
   * - placement (placement parasitics, ideal clocks)
     - -0.341 / -7.81, 69 endpoints (58 in the covariance, 10 in the solver)
     - not judged
     - clk_smp +3.06, clk_dec +1.76, clk_ctl +17.58; recovery +5.73, crossings +4.02
   * - tree, after repair (placement parasitics)
     - -0.050 / -0.05, 1 endpoint
     - +0.098
     - clk_smp +3.04, clk_dec +1.61; crossings -0.527 (``rst_core_n``, 2 endpoints)

Synthesis gave 137,341 cells (131,987 without buffers and ties) and 1,121,217 um2 of cell area, or
1,285,438 um2 with scan flops; the core is 3160.20 x 2108.00 um (46.2% at the floorplan). Stage times:
global placement 203 s, stitching 10 s, ``repair_design`` 2,762 s, ``repair_timing`` 49 s, the tree
stage 131 s.

``repair_design`` has taken about 50 minutes on one thread since the chains are stitched before it
(about 8 minutes before). A profile of the running process showed most samples in the parasitic
network reduction of very large nets (``sta::ReduceToPi``), which fits the 19,500-pin ``scan_en`` and
``test_mode`` nets being rebuffered one buffer at a time. ``repair_design -buffer_gain`` stopped with
EST-0104 in a scratch session.

Global route
------------

The first global route read 2,156 of overflow, and -5.40 ns on clk_core (1,674 endpoints) with
global-route parasitics, where single gates drove up to 0.53 pF through detours around the solver's
congestion. The stage now repairs design and timing on global-route parasitics and routes again from
scratch (an incremental reroute of the repaired nets had not ended after 12 minutes).

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - clk_core WNS / TNS (ns), endpoints
     - Hold WNS (ns)
   * - first route
     - 2,156
     - -5.403 / -1,245.7, 1,674
     - +0.004
   * - after repair (452 buffers and 704 resized for slew and load, 65 buffers and 354 resized for
       setup) and a new route
     - 2,206
     - -3.523 / -27.3, 109
     - +0.027

The worst path after repair still has an ``o21ai_4`` driving 0.44 pF. Antenna repair was left out of the
stage: one iteration (3,148 violations, 1,552 jumpers, 7,770 diodes) had not finished its reroute after
33 minutes in a trial on the previous placed database.

Detailed route
--------------

``detailed_route`` with ``-droute_end_iter 12`` (thirteen passes, counted from 0) on the repaired global
route. The router's own counts after each pass::

    pass       0        1       2       3       4       5       6       7
    violations 140,254  83,230  77,877  26,172  15,379  12,448  11,268  10,345

The first passes took about 8 minutes each and the later ones about 4. The run was still in its ninth
pass when this record was written, so it has no routed database, extraction,
routed timing, fill, GDS or hand-off views yet. At about 10% fewer violations a pass it will not end
clean; the remaining markers and their places are the next thing to read.

Checks on the globally routed netlist
-------------------------------------

The database after global routing holds the final netlist (detailed routing and fill change no cell
but fill), so the logic and gate-level checks of the sign-off command were run on it with
``build/final/beamdemod.odb`` standing in for the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - PASS, 24 of 24, 292 s
   * - equiv, structure, crossings
     - PASS, PASS, PASS (crossings: the shift mode only shifts chains and was not searched)
   * - rtl
     - FAIL: 5,035 of 19,848 registers' next states differ, with 4,636 RTL and 1,585 netlist
       registers unmatched and 501 undecided, 539 s
