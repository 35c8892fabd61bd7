Sign-off 4: the full sign-off run on route-4's detailed routes
==============================================================

This run takes the detailed routes of run route-4 (``build/route/7_route_unrepaired.odb``: the flow of commit
5642339, thirteen router passes, 375 router markers, saved before the antenna rounds, which were stopped) through
the final, GDS and hand-off stages of commit b167e18 and one full ``signoff run``. No antenna round and no ECO
stage ran on these routes, so the run measures every remaining miss of the route-4 layout as it stands. It ran in
a build folder of its own, with the routed database copied in as the ECO stage's output::

    make -o build/eco/8_eco.odb -o build/pdn/3_pdn.odb final gds handoff power-sources THREADS=4
    signoff run signoff/beamdemod.toml --record --out build/signoff/full -j 6

Final stage 35 s, GDS about 2 minutes, hand-off views about 7.5 minutes (abstract 21 s, then one session for each
corner: 127, 129 and 147 s). The sign-off run took 4,921 s, most of it in the kit's DRC deck (about 66 minutes on
one thread). The command wrote its figures (``--record``) to ``runs/signoff.csv`` in the run's own worktree; that
file's content is committed here.

Final stage counts: 149,095 logic cells, 7 macros, 64,861 taps, 272,843 decap and 91,168 fill cells.

Verdict
-------

``SIGNOFF FAIL``: 19 checks passed; failed: rtl, macros; open (on the pending list): size, routing, antenna, drc,
lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record.

The two failures were in the project's sign-off configuration, not in the layout, and commit 918121c removes both:

- macros: the check compared the layout with the kit's SRAM LEFs, while the layout is made with the run-time copies
  of ``make views`` (supply slots closed on met3 and met4, gate areas on the inputs). ``[[macro]] lef`` now names
  those copies; ``signoff run --only macros`` on the same layout then passes 11 of 11.
- rtl: the registers item passed, so the pending row ``beamdemod:rtl:registers`` had nothing left to cover and
  the command asked for its removal.

Passed: lock, design, structure, bench, equiv, coverage, crossings, gatesim, placement, power, grid, ir,
parasitics, corners, exceptions, constrained, sdc, mutants, goals.

The check lines of the run's output, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    OPEN  size         1 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  bench        18 of 18 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  coverage     3 of 3 items passed, 538 s
    PASS  crossings    7 of 7 items passed, 948 s
    PASS  gatesim      24 of 24 items passed, 983 s
    PASS  placement    4 of 4 items passed, 1042 s
    PASS  power        6 of 6 items passed, 1114 s
    OPEN  antenna      0 of 1 items passed, 1368 s
    PASS  grid         7 of 7 items passed, 1405 s
    FAIL  macros       9 of 11 items passed, 1717 s
    PASS  ir           2 of 2 items passed, 1757 s
    OPEN  electrical   11 of 19 items passed, 1766 s
    PASS  parasitics   3 of 3 items passed, 1773 s
    OPEN  slack        32 of 42 items passed, 1781 s
    PASS  corners      12 of 12 items passed, 1788 s
    FAIL  rtl          7 of 8 items passed, 2104 s
    PASS  exceptions   3 of 3 items passed, 2238 s
    PASS  constrained  19 of 19 items passed, 2239 s
    OPEN  clocks       26 of 28 items passed, 2239 s
    PASS  sdc          25 of 25 items passed, 2240 s
    OPEN  lvs          10 of 11 items passed, 2649 s
    OPEN  routing      3 of 13 items passed, 2892 s
    PASS  mutants      2 of 2 items passed, 3019 s
    OPEN  drc          3 of 9 items passed, 4921 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL beamdemod (not signed off): 19 passed; failed: rtl, macros; open: size, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record


Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - size
     - 132,141 logic cells (buffers and ties aside) of 137,374, against at most 117,000 (open)
   * - power, tt_025C_1v80 workload
     - 285.1 mW (route-2: 329.9); utilisation 49.5% of a 3,164.34 by 2,110.72 um core
   * - ir
     - 0.69% on VPWR (12.4 mV) and on VGND (12.5 mV), fed at the 154 and 156 strap ends of
       ``signoff/beamdemod.sources.toml``; limit 3% (pass)
   * - slack, func, ss_100C_1v60
     - setup -0.944 ns, 216 endpoints, TNS -51.8 (``u_solver/accumulate_init_code[1][1]_reg`` to
       ``u_solver/init_im[10]_reg``); output setup -0.131 ns on 12 of 68 outputs (``llr_valid``, clk_dec);
       removal -0.099 ns at one endpoint (``u_llr_out/u_fifo/u_rd_pointer_sync/q[5]_reg/RESET_B``); hold -0.074 ns at
       7 endpoints (``smp_q[6]`` to ``u_capture/pin_q_q[6]_reg``)
   * - slack, tt_025C_1v80 and ff_n40C_1v95
     - removal -0.037 ns (tt, same endpoint); hold -0.050 ns at 6 endpoints (tt) and -0.074 ns at 7 (ff), in the
       covariance's ``held`` to ``cov_word`` paths. Mode shift gives the same hold figures
   * - clocks
     - clock-pin slew at tt_025C_1v80: 5,075 of 20,703 pins over 150 ps, worst 755.75 ps at
       ``u_covariance/held[1][34]_reg/CLK`` (route-2: 86 pins, 564 ps); the other 26 items pass
   * - electrical
     - ss_100C_1v60: 1,763 pins over the slew limit (worst 2.84 ns on ``SCE`` pins of the combiner, the scan
       enable's buffer tree) and 321 over the capacitance limit (worst ``u_solver/_28121_/Y`` 436 fF);
       tt_025C_1v80: 11 slew (clk_core tree buffer inputs, 1.90 ns) and 6 load (SRAM ``dout1`` pins, 30.5 fF
       against 27.6)
   * - routing
     - 356 rule markers (126 met1, 68 met2, 36 met3, 4 met4 shorts; 40, 53, 23 and 5 spacing; 1 met2 min hole),
       234 of them within 75 by 45 um of ``u_est``'s south-east corner (2,092, 1,197.6 um), the rest in the solver;
       79 shorts in the trace
   * - antenna
     - 2,051 nets (no antenna round ran on these routes)
   * - drc (kit deck, GDS)
     - 73 markers over 6 rules: m1.2 27, m2.2 29, m3.2 9, m1.7 5, m2.7 2, m4.2 1 (route-2: 1,370 over 11
       rules); the first ones of each rule lie at ``u_est``'s south-east corner
   * - lvs
     - 25 shorts, VPWR with VGND among them at one cell where a signal wire was left over both rails, and signal
       pairs at ``u_est``'s corner (2,090, 1,184 um); the other 10 items pass
   * - wire length
     - 10.67 m of signal wire

What it shows
-------------

- Every layout miss of routing, drc and lvs sits where the router left markers: two thirds of them at
  ``u_est``'s south-east corner and the rest in the solver. The run-time LEFs and the rest of the GDS stream
  add nothing of their own (route-2's 1,370 deck markers came from its 10,345 router markers).
- Setup misses by 0.94 ns inside the solver and hold by up to 0.074 ns: both are within what the ECO stage is
  meant to repair, which has not run on these routes.
- The clock-pin slew at tt_025C_1v80 is a tree fault, not a routing one: the hand-built clk_core leaves take up
  to 40 sinks within a span of up to 1,000 um (``clock_leaf_size`` and ``clock_leaf_span`` in
  ``flow/config.tcl``), and 5,075 sinks see more than 150 ps. ``make clock-report`` on the same routes read a
  clk_core skew of 2.90 ns at ss_100C_1v60 (run record Route 4).
- The SCE slew misses are on the scan enable's buffer tree; scan_en is held by case analysis in both modes, but
  the limit applies to every net.

Own checks on the final database
--------------------------------

- ``make reset-sim NETLIST=build/final/beamdemod.v``: PASS, 1,047 samples with no control output unknown after
  reset, on the final netlist and on the RTL.
- ``make scan-sim SCAN_DB=build/final/beamdemod.odb``: PASS, all eight chains shift (3,937 flops in each clk_core
  chain, 708, 149 and 161), simulated in 1,979 s. The script reads the chain list that the placement stage
  writes; this build folder had none, so route-4's ``build/place/reports/scan_chains.txt`` (the placement these
  routes come from) was copied in.
- ``make clock-report`` was not run again on the final database: it holds route-4's routes, on which the figures
  of run record Route 4 were measured.
- ``make latency`` and ``make pulse-width`` run on the RTL and do not depend on the layout; they were last run at
  commit 76ed6ea.
