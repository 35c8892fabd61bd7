Sign-off 8: route-11's detailed routes after the ECO stage (eco-12), one ``make signoff``
=========================================================================================

This run is the ``signoff run signoff/beamdemod.toml --out build/signoff/full -j 14`` that ``make signoff
THREADS=14`` started at commit de0dc00 on run route-11's layout (the clock trees of commit 9f46852) after the ECO stage
(run eco-12, with the box guides of commit 26c11fb), with the final, GDS and hand-off stages of that commit, followed
by every own check that the target runs. The build folder held route-11's stages, so ``make`` started from the ECO
stage. The command took 4,116 s for its last check (DRC) and printed the lines below.

Verdict
-------

``SIGNOFF OPEN beamdemod (not signed off): 22 passed; open: size, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults``

The check lines, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    OPEN  size         1 of 2 items passed, 25 s
    PASS  bench        18 of 18 items passed, 56 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  crossings    7 of 7 items passed, 302 s
    OPEN  antenna      0 of 1 items passed, 386 s
    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 488 s
    PASS  rtl          7 of 7 items passed, 1057 s
    PASS  power        6 of 6 items passed, 1078 s
    PASS  grid         7 of 7 items passed, 1354 s
    PASS  placement    4 of 4 items passed, 1450 s
    PASS  parasitics   3 of 3 items passed, 1752 s
    OPEN  electrical   11 of 19 items passed, 1752 s
    OPEN  slack        41 of 42 items passed, 1757 s
    PASS  corners      12 of 12 items passed, 1762 s
    PASS  ir           2 of 2 items passed, 2016 s
    PASS  macros       11 of 11 items passed, 2086 s
    OPEN  clocks       26 of 28 items passed, 2296 s
    PASS  constrained  19 of 19 items passed, 2296 s
    PASS  exceptions   3 of 3 items passed, 2297 s
    PASS  sdc          25 of 25 items passed, 2297 s
    OPEN  lvs          9 of 11 items passed, 2696 s
    OPEN  routing      3 of 12 items passed, 2767 s
    OPEN  drc          3 of 8 items passed, 4116 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

The ``record`` check passed against ``runs/signoff.csv`` as renewed after signoff-7: setup moved from -0.821 to
-0.935 ns, 1% of the period.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-8 (route-11 after eco-12)
     - signoff-7 (route-10 after eco-10)
   * - slack
     - setup at ss_100C_1v60 -0.935 ns at 160 of 53,762 endpoints, TNS -32.4 (``u_solver/accumulate_init_code[0][0]_reg``
       to ``u_solver/init_re[25]_reg``); hold met at every corner (+0.080 ns at ss_100C_1v60, +0.098 at tt_025C_1v80, +0.091
       at ff_n40C_1v95)
     - setup -0.821 ns at 165 endpoints, TNS -24.7; hold -0.028 ns at one endpoint at tt_025C_1v80
   * - electrical
     - ss_100C_1v60: 682 slew and 95 capacitance pins over; worst slew ``u_solver/clktree_clk_core_0_2_38354/A``
       2.405 ns against 1.5 (a clk_core branch buffer's input), worst load ``u_solver/complex_im[1][60]_reg/Q``
       248.5 fF against 194.1; tt_025C_1v80: 2 slew (the same two branch buffers, 1.591 ns) and 7 load pins
       (``u_plan/u_macro/dout0[17]`` 31.48 fF against 27.56)
     - 723 slew and 100 capacitance at ss_100C_1v60, worst the 64 leaf buffers at 3.05 ns
   * - clocks
     - clock-pin slew at tt_025C_1v80 244.7 ps on 6,131 of 20,703 pins (``u_solver/issue_b[1][34]_reg/CLK``); clk_core port
       skew 0.402 ns, within 0.5
     - 212.9 ps on 2,141 pins; clk_core port skew 0.660 ns against 0.5
   * - antenna
     - 299 nets (``net7557``, the clk_core gate's input net, on met3 at ``u_clkctl/u_core_gate/u_cell/CLK``, ratio 1,133.8
       against 400; ``solver_rst_n`` on met2, 605.3; ``wgt_din0[17]`` on met1, 866.8)
     - 317 nets
   * - routing
     - 703 router markers (281 met1, 169 met2, 119 met3 and 4 met4 shorts; 76 met1, 32 met2, 20 met3 and 2 met4
       spacing), 165 trace shorts, in the solver's region and at ``u_wgt``'s edge (``u_solver/net1702`` and
       ``net573`` through the macro's outline)
     - 712 markers, 195 trace shorts
   * - lvs
     - 64 shorts (VPWR with VGND at one cell of ``u_capture/u_fifo`` at 159.39, 1,818.32 um, as in signoff-7, and
       signal groups in the solver), 590 faults at ``u_wgt``'s edge
     - 101 shorts, 302 edge faults
   * - drc
     - 287 markers over 5 rules (m2.2 146, m1.2 133, m1.7 5, m2.1 2, m3.2 1), in the solver's region; density not
       checked by the command
     - 122 markers over 4 rules
   * - size
     - 132,141 cells against at most 117,000 (buffers and ties aside), the same synthesis
     - 132,140
   * - power, IR
     - 306.25 mW on the workload at tt_025C_1v80; 0.77% (13.9 mV) on VPWR, 0.75% (13.5 mV) on VGND
     - 306.47 mW; 0.77%, 0.75%

Hold is met at every corner for the first time on a routed layout after an ECO; the clock trees of commit 9f46852
halved the clk_core skew (below) and the port skew passes. The other open items stay open, and three grew: the
DRC markers (287 against 122) and the RAM-edge faults (590 against 302) lie where the solver's nets run through
``u_wgt``'s outline and in the solver's region, and the clock pins over 150 ps at tt_025C_1v80 rose from 2,141 to
6,131. ``runs/signoff-8-clock-slew.tcl`` (own study script, on the final database with the clock report's SPEF at
tt_025C_1v80) finds 6,134 register clock pins over 150 ps, every one on a clk_core leaf net driven by a
``clkbuf_16``, the most numerous on leaves of 39 sinks (the leaf rule allows 40 within a 150 um square). The leaf rule
is the same as signoff-7's, so the likely difference is the slew at the leaf buffers' inputs from the new branch
buffers (up to 2.4 ns at ss_100C_1v60 on two of them); that input slew was not measured here.

Own checks
----------

``make signoff`` ran the own checks after the command on the same build folder, with ``CLOCK_DB`` and ``SCAN_DB``
the final database:

- ``check-floorplan``: all passed (the scan chains' domains, ends and flop count among them);
- ``clock-report``: 4 limits missed, all clk_core: at ss_100C_1v60 7.307 to 8.953 ns with 1.646 ns skew, at
  tt_025C_1v80 3.942 to 4.904 ns with 0.962 ns skew; ff_n40C_1v95 passes (2.556 to 3.065 ns, 0.509 ns skew);
  clk_smp (2.405 ns, 0.177 ns skew at ss_100C_1v60), clk_dec (2.900 ns, 0.299 ns) and clk_ctl pass at every corner
  (signoff-7: clk_core 6.744 to 9.733 ns with 2.989 ns skew at ss_100C_1v60);
- ``scan-sim``: SCAN PASS, each of the 8 chains shifts through (3,937 flops in each of chains 0 to 4, then 708, 149
  and 161), 1,309 s of simulation;
- ``reset-sim``: RESET PASS, 1,047 samples and none unknown on the synthesised netlist (``build/synth/beamdemod.v``,
  the script's default) and on the RTL;
- ``latency`` (the RTL, unchanged since the freeze): FAIL as listed in the pending file, workload maximum 258.7 core
  cycles with 258 bursts over 200, lagspread 249.1 with 16 over;
- ``pulse-width``: PASS, no gated root phase under 45% of its period (shortest phases 50.0% for clk_smp, clk_core
  and clk_dec, seeds 1 and 2).

``make signoff`` ended with ``signoff: failed: clock-report latency`` and exit 2 from make, as the target does when an
own check fails; this is the first ``make signoff`` seen to run through every own check.

Main figures of the run (``figures:`` line): cell area (cell_area_um2) 1,574,600 um2, wire 11,006,000 um, power
306.25 mW on the workload at tt_025C_1v80, 109,208 timed endpoints, 65 exceptions over 1,854 endpoints, group rate 713.2
kgroups/s.

Cause of the supply short
-------------------------

The LVS report of this run names the VPWR-to-VGND short by a ``conb_1`` of ``u_capture/u_fifo`` at
(159.39, 1,818.32) um, which signoff-7 named as well. Read group by group, the short also holds a solver signal
net (``u_solver/_19181_``), which the router's leftover shorts in the solver's region join to both rails. The tie
cell only lends the group its label, and no shape at the cell's own place was found among the short's markers.
The short therefore has the cause of the other LVS shorts, the solver's leftover router markers, and goes with
them. The report was read in the build folder of this run, which no longer exists.
