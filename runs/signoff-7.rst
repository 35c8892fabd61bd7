Sign-off 7: route-10's detailed routes after the ECO stage, one ``make signoff`` on one machine
===============================================================================================

This run is the ``signoff run signoff/beamdemod.toml --out build/signoff/full -j 14`` that ``make signoff
THREADS=14`` started on run route-10's layout after the ECO stage of commit 6e98b0e (run eco-10, run record Route
10), with the final, GDS and hand-off stages of that commit, all in one build folder that the Makefile filled from
an empty one. It is the first full sign-off run since signoff-5 and the first on a layout after an ECO: every check
ran, the kit's DRC deck among them. The run started at about 21:29 and printed the lines below.

Verdict
-------

``SIGNOFF FAIL beamdemod (not signed off): 21 passed; failed: record; open: size, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults``

The one failed check is ``record``: ``runs/signoff.csv`` still held signoff-5's figures, and setup and hold slack
moved by more than 2% of the period (setup -0.821 ns against -1.421, hold -0.028 against -0.731). A run of the
slack check with ``--record`` (``signoff run signoff/beamdemod.toml --only slack --record --out
build/signoff/rec7 -j 14``, on the same build folder) gave the same slack figures (setup -0.82144 ns, hold
-0.028018 ns) and wrote them with the period to the file; the other figures lay within their bounds. ``make signoff`` stopped at the command's failure, before the own checks; the
Makefile now runs them whatever the verdict and fails at the end if anything did (tried with ``SIGNOFF=false``,
which fails, and ``SIGNOFF=true``, which passes).

The check lines, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    OPEN  size         1 of 2 items passed, 30 s
    PASS  bench        18 of 18 items passed, 64 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 248 s
    OPEN  antenna      0 of 1 items passed, 425 s
    PASS  gatesim      24 of 24 items passed, 463 s
    PASS  placement    4 of 4 items passed, 500 s
    PASS  grid         7 of 7 items passed, 518 s
    PASS  mutants      2 of 2 items passed, 577 s
    PASS  crossings    7 of 7 items passed, 583 s
    PASS  macros       11 of 11 items passed, 843 s
    PASS  parasitics   3 of 3 items passed, 977 s
    OPEN  electrical   11 of 19 items passed, 977 s
    OPEN  slack        39 of 42 items passed, 983 s
    PASS  corners      12 of 12 items passed, 991 s
    PASS  constrained  19 of 19 items passed, 1247 s
    OPEN  clocks       25 of 28 items passed, 1247 s
    PASS  sdc          25 of 25 items passed, 1248 s
    PASS  exceptions   3 of 3 items passed, 1248 s
    PASS  power        6 of 6 items passed, 1336 s
    PASS  rtl          7 of 7 items passed, 1597 s
    PASS  ir           2 of 2 items passed, 1696 s
    OPEN  lvs          9 of 11 items passed, 1989 s
    OPEN  routing      3 of 11 items passed, 2082 s
    OPEN  drc          3 of 7 items passed, 3461 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       14 of 16 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-7 (route-10 after eco-10)
     - signoff-6 (route-8 after eco-3)
   * - slack
     - setup at ss_100C_1v60 -0.821 ns at 165 of 53,762 endpoints, TNS -24.7 (``u_solver/accumulate_init_code[0][0]_reg``
       to ``u_solver/init_im[27]_reg``); hold -0.028 ns at one endpoint at tt_025C_1v80 (``u_solver/format_stage_reg``
       to ``u_solver/wgt_addr0[7]_reg``, in both modes)
     - setup -2.765 ns at 118 endpoints, TNS -27.8; hold met
   * - electrical, ss_100C_1v60
     - 723 slew and 100 capacitance pins over; worst slews the inputs of 64 clock buffers
       ``u_solver/clktree_clk_core_0_2_4_*`` at 3.05 ns against 1.5, then 198 diode pins
     - 1,038 slew and 107 capacitance
   * - clocks
     - clock-pin slew at tt_025C_1v80 212.9 ps on 2,141 of 20,703 pins; clk_core port skew 0.660 ns against 0.5
     - 211 ps on 2,143 pins; 0.579 ns
   * - antenna
     - 317 nets
     - 278 nets
   * - routing
     - 712 router markers (279 met1, 158 met2 and 113 met3 shorts, 159 spacing, 3 cut spacing), 195 trace shorts
     - 729 markers, 238 trace shorts
   * - lvs
     - 101 shorts, 302 faults at ``u_wgt``'s edge
     - 109 shorts, 10 edge faults
   * - drc
     - 122 markers over 4 rules (m1.2 80, m2.2 38, ct.2 3, m1.7 1), in the solver's region; density not checked by the command
     - 113 markers over 6 rules
   * - size
     - 132,140 cells against at most 117,000 (buffers and ties aside)
     - 132,141 (signoff-5)

The 64 clock buffers with 3.05 ns input slew at ss_100C_1v60 hang on one net of the hand-built clk_core tree in the
solver; the stage reports show the same pins at 2.22 ns after the clock-tree stage (``build/cts/reports/
electrical.txt``) and 2.48 ns at global route, so the net is too long or too loaded for its driver from the tree
stage on, and the ECO's ``repair_design`` leaves clock nets alone. The LVS edge faults at ``u_wgt`` (x 1,988 to
1,996 um) and the met3 markers there come from solver nets, such as ``u_solver/net1702``, that the global route
sends through the macro's outline (run record Route 8).

The own checks that ``make signoff`` runs after the command did not run in this ``make``; they were started by
hand on the same build folder after it, one after another, with the arguments that the target gives
(``CLOCK_DB`` and ``SCAN_DB`` the final database):

- ``make check-floorplan``: all passed (the scan chains' domains, ends and flop count among them);
- ``make clock-report``: 5 limits missed, all clk_core: at ss_100C_1v60 6.744 to 9.733 ns with 2.989 ns skew, at
  tt_025C_1v80 3.644 to 5.275 ns with 1.631 ns skew, at ff_n40C_1v95 0.879 ns skew; clk_smp (2.399 ns, 0.330 ns
  skew at ss_100C_1v60), clk_dec (2.892 ns, 0.298 ns) and clk_ctl pass at every corner;
- ``make reset-sim``: RESET PASS, 1,047 samples and none unknown on the synthesised netlist
  (``build/synth/beamdemod.v``, the script's default) and on the RTL;
- ``make latency`` (the RTL, unchanged since the freeze): FAIL as listed in the pending file, workload maximum
  258.7 core cycles with 258 bursts over 200, lagspread 249.1 with 16 over; the bursts that are not queued reach
  at most 184.0;
- ``make pulse-width`` (RTL stop and restart runs): PASS, no gated root phase under 45% of its period (shortest
  phases 50.0% for clk_smp, clk_core and clk_dec);
- ``make scan-sim`` (``SCAN_DB=build/final/beamdemod.odb``; started again in the next session on the same build
  folder, because the end of the session had stopped the first start): SCAN PASS, each of the 8 chains shifts its
  3,937, 3,937, 3,937, 3,937, 3,937, 708, 149 and 161 flops in exactly that many cycles, 1,318 s of simulation.

Main figures of the run (``figures:`` line): cell area (cell_area_um2) 1,578,700 um2, wire 11,026,000 um, power 306.47 mW on the
workload at tt_025C_1v80, 109,210 timed endpoints, 65 exceptions over 1,854 endpoints, group rate 713.2 kgroups/s.
