Sign-off 6: route-8's detailed routes after the ECO stage
==========================================================

This run takes run eco-3's ECO of route-8's detailed routes (antenna diodes, slew, setup and hold repairs at every
corner, the held route of 15,210 nets and eleven router passes over the whole database; run record ECO 3) through
the final, GDS and hand-off stages of commit 41d3cf0 and a ``signoff run`` of every layout check but the kit's DRC
deck. It ran in a build folder of its own (worktree at 41d3cf0, route-8's stages up to routing copied in, the ECO's
outputs taken from run eco-3)::

    make -o build/route/6_grt.odb -o build/route/7_route.odb gds handoff power-sources THREADS=8
    signoff run signoff/beamdemod.toml --only lock,design,structure,equiv,crossings,gatesim,placement,antenna,\
        parasitics,electrical,slack,corners,grid,power,macros,constrained,clocks,exceptions,sdc,ir,lvs,routing \
        --out build/signoff/so6 -j 8

The ECO's database is what commit 41d3cf0's ``make eco`` makes, with two differences: its router passes ran in a
study session on 6 threads (the stage runs them on ``THREADS``), and that session ran ``pin_access`` before the
router, which freed no net. The DRC deck (46 minutes of signoff-5's run) and the checks that do not read the layout
(bench, coverage, mutants, size, rtl, goals) were left out to finish within the session; the DRC figures of the
README stay those of signoff-5, on route-8's layout without ECO. A first ``make`` in this folder, run without the
``-o`` options, rebuilt synthesis, floorplan, power grid and placement, because the stage stamps copied in were
newer than the stages' outputs, and was stopped in the clock-tree stage; route-8's routes, which the run uses, were
not touched. Final stage counts: 154,277 logic cells, 7 macros, 64,839 taps, 9,317 diodes, 267,544 decap and 92,397
fill cells. The sign-off run took 1,788 s.

Verdict
-------

``SIGNOFF PARTIAL`` (not signed off): 16 passed; open: routing, antenna, lvs, slack, clocks, electrical; not run:
bench, coverage, mutants, size, rtl, drc, goals (and rebuilt, frozen, levels, faults, record, which do not apply).
The check lines, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  crossings    7 of 7 items passed, 434 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  placement    4 of 4 items passed, 454 s
    PASS  grid         7 of 7 items passed, 612 s
    PASS  power        6 of 6 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 800 s
    OPEN  electrical   7 of 19 items passed, 800 s
    OPEN  slack        41 of 42 items passed, 804 s
    PASS  corners      12 of 12 items passed, 812 s
    OPEN  antenna      0 of 1 items passed, 962 s
    PASS  macros       11 of 11 items passed, 1026 s
    PASS  ir           2 of 2 items passed, 1091 s
    OPEN  clocks       25 of 28 items passed, 1237 s
    PASS  constrained  19 of 19 items passed, 1237 s
    PASS  exceptions   3 of 3 items passed, 1238 s
    PASS  sdc          25 of 25 items passed, 1238 s
    OPEN  lvs          9 of 11 items passed, 1610 s
    OPEN  routing      3 of 12 items passed, 1788 s

Figures against run signoff-5 (route-8's layout without ECO)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-5
     - signoff-6
   * - Router markers (routing check) and trace shorts
     - 495 and 75
     - 729 (309 met1, 183 met2, 93 met3 and 1 met4 shorts, 140 spacing, 3 cut spacing) and 238
   * - Antenna nets
     - 1,870
     - 278 (ratios up to 6,163 against 3,172 on ``u_capture/_0620_``)
   * - LVS
     - 23 shorts, 88 faults at ``u_wgt``'s edge
     - 109 shorts, 10 faults at ``u_wgt``'s edge
   * - Setup, ss_100C_1v60
     - -1.421 ns at 342 endpoints, TNS -110.7
     - -2.765 ns at 118 endpoints, TNS -27.8 (``u_solver/accumulate_init_code[0][0]_reg`` to
       ``u_solver/init_im[27]_reg``); tt_025C_1v80 +2.080 ns, ff_n40C_1v95 +2.880 ns
   * - Hold, recovery and removal
     - hold -0.731 ns (ss), -0.250 (tt), -0.086 (ff); removal -0.081 ns
     - all met: hold +0.128 ns (ss), +0.106 (tt), +0.076 (ff)
   * - Clocks
     - 2,191 clock pins over 150 ps at tt_025C_1v80 (210 ps); clk_core port skew 0.580 ns
     - 2,143 pins (211 ps); port skew 0.579 ns
   * - Slew and load, ss_100C_1v60
     - 1,700 slew, 315 load
     - 1,038 slew (worst 4.10 ns on the covariance's SCE pins), 107 load (``u_solver/_28043_/Y`` 301 fF
       against 227); tt_025C_1v80 123 and 9, ff_n40C_1v95 15 and 1 (``u_wgt`` ``dout1[7]``, 27.59 fF against
       27.56)
   * - Power, IR drop, utilization
     - 305.7 mW, 0.77%, 50.0%
     - 306.5 mW, 0.774% (13.9 mV), 50.4%

The ECO trades markers for antennas and hold: 234 more router markers and 86 more LVS shorts, in the solver
where the rerouted nets run (the ``u_wgt`` edge faults fell from 88 to 10), against 1,592 fewer antenna nets and
every hold, recovery and removal check met at every corner. Setup at ss_100C_1v60 misses by more at fewer
endpoints; at tt_025C_1v80 and ff_n40C_1v95 it is met.

Own checks on this run's final database, in the same build folder:

- ``tests/reset/run.sh`` with ``NETLIST=build/final/beamdemod.v``: PASS, 1,047 samples with no control output
  unknown after reset, on the netlist and on the RTL.
- ``tests/scan/run.sh`` with ``SCAN_DB=build/final/beamdemod.odb``: PASS, 8 chains, 1,628 s.
- ``flow/clock_report.tcl build/final/beamdemod.odb``: FAIL on clk_core alone: 6.739 to 9.630 ns with 2.891 ns
  skew at ss_100C_1v60, 3.643 to 5.185 ns with 1.542 ns at tt_025C_1v80, 0.827 ns skew at ff_n40C_1v95; clk_smp
  (2.357 ns, 0.325 ns), clk_dec (2.940 ns, 0.321 ns) and clk_ctl pass at every corner.

DRC deck
--------

A second run of the same build folder with ``--only drc`` was started after this run; the session ended 46
minutes into it, which stopped it. A third ran to the end in the next session (``signoff run signoff/beamdemod.toml
--only drc -j 4 --out build/signoff/so6drc``, 3,525 s) and ended ``SIGNOFF PARTIAL`` with drc open, 3 of 9 items
passed. The kit's deck finds 113 markers over 6 rules on the GDS of this layout, against 77 on route-8's layout
without the ECO (run signoff-5):

.. list-table::
   :header-rows: 1

   * - Rule
     - signoff-5
     - signoff-6
   * - m1.2 (met1 spacing)
     - 50
     - 65
   * - m2.2 (met2 spacing)
     - 15
     - 39
   * - m3.2 (met3 spacing)
     - 0
     - 3
   * - ct.2 (mcon spacing)
     - 1
     - 3
   * - m2.7 (met2 hole area)
     - 0
     - 2
   * - m1.7 (met1 hole area)
     - 5
     - 1
   * - m1.1 (met1 width)
     - 4
     - 0
   * - m4.2 (met4 spacing)
     - 2
     - 0

Read from the deck's report (``drc/main.lyrdb``, 114 items, of which sign-off counts 113), 107 markers lie in the
solver's placement region (x 2,110 to 3,160 um), most of them at x 2,300 to 2,500 um and y 600 to 800 um, and 7 at
u_wgt's east edge (x 1,961 to 2,004 um), where the router's leftover markers are. The deck treats the SRAMs as
black boxes, and density was not checked by the command.
