Sign-off 5: the full sign-off run on route-8's detailed routes
===============================================================

This run takes the detailed routes of run route-8 (``build/route/7_route.odb``: route-6's global routes, the
route stage of commit a590242 with jumpers only on the global routes, thirteen router passes, 493 router
markers) through the ECO, final, GDS and hand-off stages of commit 6c59d6f and one full ``signoff run``. At that
commit ``eco_repairs`` is empty, so the ECO stage passed the routed database through unchanged: no antenna diode
and no repair on the detailed routes. It ran in a build folder of its own (the project build folder's stages up to
routing copied in, worktree at 6c59d6f)::

    make -o build/route/6_grt.odb -o build/route/7_route.odb gds handoff power-sources THREADS=8
    signoff run signoff/beamdemod.toml --record --out build/signoff/full -j 8

ECO pass-through 122 s, final stage 31 s, GDS about 2 minutes, hand-off views about 8.5 minutes (abstract 22 s,
then one session for each corner: 156, 191 and 144 s). The sign-off run took 4,616 s, most of it in the kit's DRC deck (from the 31st to the 77th minute). The command
wrote its figures (``--record``) to ``runs/signoff.csv`` in the run's own worktree; that file's content is
committed here.

Final stage counts: 154,033 logic cells, 7 macros, 64,839 taps, 269,600 decap and 91,902 fill cells.

Verdict
-------

``SIGNOFF OPEN``: 21 checks passed; open (on the pending list): size, routing, antenna, drc, lvs, slack, clocks,
electrical; not applicable: frozen, rebuilt, levels, faults, record. No check failed: macros (11 of 11) and rtl
(7 of 7) pass with the configuration of commit 918121c.

The check lines of the run's output, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    OPEN  size         1 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 89 s
    PASS  bench        18 of 18 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  crossings    7 of 7 items passed, 492 s
    PASS  gatesim      24 of 24 items passed, 781 s
    PASS  placement    4 of 4 items passed, 854 s
    OPEN  antenna      0 of 1 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1218 s
    PASS  parasitics   3 of 3 items passed, 1332 s
    OPEN  electrical   9 of 19 items passed, 1332 s
    OPEN  slack        33 of 42 items passed, 1340 s
    PASS  corners      12 of 12 items passed, 1345 s
    PASS  grid         7 of 7 items passed, 1354 s
    PASS  power        6 of 6 items passed, 1473 s
    PASS  macros       11 of 11 items passed, 1664 s
    PASS  constrained  19 of 19 items passed, 1760 s
    OPEN  clocks       25 of 28 items passed, 1760 s
    PASS  exceptions   3 of 3 items passed, 1760 s
    PASS  sdc          25 of 25 items passed, 1760 s
    PASS  ir           2 of 2 items passed, 1815 s
    PASS  rtl          7 of 7 items passed, 1966 s
    OPEN  lvs          9 of 11 items passed, 2496 s
    OPEN  routing      3 of 13 items passed, 2517 s
    OPEN  drc          3 of 9 items passed, 4616 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN beamdemod (not signed off): 21 passed; open: size, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (signoff-4 in brackets)
   * - size
     - 132,141 logic cells (buffers and ties aside) of 137,374, against at most 117,000 (same synthesis)
   * - power, tt_025C_1v80 workload
     - 305.7 mW, of it 62.2 mW in the clock network (285.1 mW); utilisation 50.0% of the same 3,164.34 by
       2,110.72 um core (49.5%)
   * - ir
     - 0.773% on VPWR (13.9 mV) and 0.749% on VGND (13.5 mV), worst at a clk_core tree buffer
       (``clktree_clk_core_0_1_8_87997``); limit 3% (0.69%)
   * - slack, func, ss_100C_1v60
     - setup -1.421 ns, 342 endpoints, TNS -110.7 (``u_solver/complex_re[0][24]_reg`` to
       ``u_solver/g_lane[1].u_lane/multiplicand[24]_reg``) (-0.944, 216); output budgets met (clk_dec -0.131);
       removal -0.081 ns at 2 endpoints (``u_solver/diagonal_stage_reg/RESET_B``) (-0.099); hold -0.731 ns at 18
       endpoints, worst ``scan_in[1]`` to ``u_covariance/held[1][93]_reg/SCD`` (-0.074, 7)
   * - slack, tt_025C_1v80 and ff_n40C_1v95
     - hold -0.250 ns at 24 endpoints (tt) and -0.086 ns at 4 (ff), worst ``u_solver/done_bank[0]_reg`` to
       ``u_solver/done_entry[0]_reg``; removal -0.050 ns at one endpoint (tt). Shift mode gives the same hold
       figures
   * - clocks
     - clock-pin slew at tt_025C_1v80: 2,191 of 20,703 pins over 150 ps, worst 210.2 ps at
       ``u_solver/init_re[2]_reg/CLK`` (5,075 pins, 756 ps); clk_core port skew at ss_100C_1v60 0.580 ns against
       0.5, at ``u_covariance/held[1][93]_reg/CLK`` (8.066 ns against a mean of 7.485; passed before); the other
       25 items pass
   * - electrical
     - ss_100C_1v60: 1,700 pins over the slew limit (worst 3.96 ns on the ``SCE`` pins of the covariance, the scan
       enable's tree) and 315 over the capacitance limit (worst ``u_solver/_28170_/Y`` 444 fF against 361);
       tt_025C_1v80: 110 slew and 5 load (SRAM ``dout`` pins, 30.8 fF against 27.6); ff_n40C_1v95: 15 slew
       (1,763 and 321 at ss)
   * - routing
     - 495 rule markers (187 met1, 104 met2, 107 met3 and 3 met4 shorts; 59, 16, 13 and 5 spacing; 1 mcon cut
       spacing): 253 of them within the east part of ``u_wgt`` and the channel east of it (x 1,950 to 2,100 um,
       y 520 to 960 um), where solver nets touch the macro's met3 and met4 obstructions, and 242 in the solver; 75
       shorts in the trace (356 and 79, two thirds at ``u_est``)
   * - antenna
     - 1,870 nets (no diodes on these routes; jumpers on the global routes) (2,051)
   * - drc (kit deck, GDS)
     - 77 markers over 6 rules: m1.2 50, m2.2 15, m1.7 5, m1.1 4, m4.2 2, ct.2 1 (73 over 6 rules)
   * - lvs
     - 23 shorts (VPWR with VGND at one cell of ``u_capture/u_fifo``, at 159.4, 1,818.3 um, and signal groups in
       the solver), and 88 faults at the edge of the 1-kbyte RAM where a wire touches its inner met1 (x 1,963 to
       2,083 um, y 551 to 806 um: ``u_wgt``); the other 9 items pass (25 shorts, macro edges clean)
   * - wire length
     - 10.97 m of signal wire, 1,350,993 vias (10.67 m)

What it shows
-------------

- The ``u_est`` corner is clean: the pin-edge alignment of commit b194574 removed the 234 markers there. Half of
  the markers have moved to ``u_wgt``'s east part, where solver nets run over the macro and touch its met3 and
  met4 obstructions and its inner met1 (the LVS edge faults). Why global route sends them there was not traced.
- Setup is worse than on route-4's routes (-1.421 against -0.944 ns), as the route stage's second repair reached
  -0.198 ns on the global routes and the detailed routes lengthen solver nets; the ECO stage that would repair it
  is off (run record Route 8).
- Hold at ss_100C_1v60 now misses by 0.731 ns at ``u_covariance/held[1][93]_reg/SCD`` from the ``scan_in[1]``
  port, whose register's clock arrives 0.58 ns after the mean of the clk_core port registers (the port-skew
  miss). The flow repairs hold at ff_n40C_1v95 only and does not see it.
- The clock leaves of commit 8cad65f took the clock-pin slew misses from 5,075 to 2,191 pins and the worst from
  756 to 210 ps; the clk_core tree's insertion and skew still miss (``make clock-report`` below).
- The scan enable's buffer tree still breaks the slew limit on ``SCE`` pins (held by case analysis in both modes).

Own checks on the final database
--------------------------------

- ``make reset-sim NETLIST=build/final/beamdemod.v``: PASS, 1,047 samples with no control output unknown after
  reset, on the final netlist and on the RTL.
- ``make scan-sim SCAN_DB=build/final/beamdemod.odb``: PASS, all eight chains shift in exactly their lengths
  (3,937 flops in each clk_core chain, 708, 149 and 161), simulated in 2,177 s.
- ``make clock-report CLOCK_DB=build/final/beamdemod.odb``: FAIL (5 limits missed), all on clk_core: 6.683 to
  9.635 ns with 2.952 ns skew at ss_100C_1v60, 3.613 to 5.183 ns with 1.570 ns skew at tt_025C_1v80, and 0.837 ns
  skew at ff_n40C_1v95. clk_smp (2.356 ns, 0.334 ns skew at ss), clk_dec (2.885 ns, 0.294 ns) and clk_ctl pass at
  every corner; on route-4's routes clk_smp missed its skew limit (0.69 ns).
- ``make latency`` and ``make pulse-width`` run on the RTL and do not depend on the layout; they were last run at
  commit 76ed6ea.
