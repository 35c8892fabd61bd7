Route 2: the first routed database and the first full sign-off run
===================================================================

The placed and globally routed database of run record Route 1 (frozen RTL 662dbe9) was held fixed, and the
detailed route ran again from it with the flow of commit 9a07233, which stops the router after eight passes
(``make -o build/place/4_place.odb -o build/route/6_grt.odb route THREADS=8``). The ECO stage passed the routed
database on unchanged. Fill, GDS and the hand-off views followed (``make -o build/route/7_route.odb handoff gds
THREADS=8``), and then the whole sign-off run (``signoff run signoff/beamdemod.toml -j 8 --record``, 2,630 s)
and the own checks on the final database.

Detailed route
--------------

The first eight passes gave the same counts as in Route 1, ending at 10,345 markers. A longer run from the
same database took over 10 minutes for each pass from the ninth on and removed under 5% of the markers a pass,
so the stage now stops after eight (about 55 minutes).

.. list-table::
   :header-rows: 1

   * - Marker
     - met1
     - met2
     - met3
     - met4
   * - short
     - 3,104
     - 1,611
     - 2,133
     - 1,578
   * - spacing
     - 794
     - 523
     - 253
     - 123

7,363 of the markers lie in the 250 um tile at (2,000, 500), south-east of ``u_wgt``, and 3,207 of those within
8 um of the RAM's south-east corner (2,092.08, 542.11). They pile up at one spot inside the RAM::

    1,763 markers in the box from (2,086, 543) to (2,094, 549) um
    441 met4 shorts and 420 met3 shorts at (2,089.6, 545.5) to (2,090.0, 545.9)
    210 via3 cut shorts at (2,089.7, 545.6), between u_regs, u_solver and u_llr_out nets

That spot is the LEF's 0.6 um slot on met3 between the ``vssd1`` ring (local y 1.36 to 3.10) and the next
obstruction (from 3.70), beside a matching slot on met4 along the east edge. The router took the slots for free
tracks and ran several nets through them at once. The run-time LEFs now close every such slot on met3 and met4
with obstructions that stop short of the signal pins (commit fe4a64a); the views stage fails if an added
obstruction touches a signal pin. The remaining markers sit in the solver's congestion, which partial placement
blockages cut from 2,206 to 525 of global-route overflow on the same synthesis (run record Placement 6). Neither
fix has been routed yet.

Routed timing
-------------

Extracted parasitics, setup at ss_100C_1v60 and hold at ff_n40C_1v95, from the route stage's report:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing
     - Hold WNS (ns)
   * - clk_core
     - -4.364
     - -74.404
     - 185
     - -0.062
   * - clk_smp
     - +2.719
     - 0
     - 0
     - +0.014
   * - clk_dec
     - +1.566
     - 0
     - 0
     - +0.182
   * - asynchronous
     - +5.093
     - 0
     - 0
     - -0.059
   * - path delay
     - -1.504
     - -3.007
     - 2
     - n/a

Global route had read -3.52 ns. The worst path runs from ``u_solver/accumulate_bank[0][2]_reg`` to
``init_re[12]_reg``, and one ``o21ai_4`` on it drives 0.477 pF at 5.0 ns of slew (3.56 ns of delay), a net that
detours round the congestion. The clock reaches the launch flop at 6.50 ns and the capture flop at 5.73 ns.

Sign-off run
------------

The run ended in SIGNOFF FAIL with 18 checks passed. Every miss has a row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, structure, bench, coverage, equiv, crossings, gatesim, placement, power, grid, macros, ir,
       parasitics, corners, constrained, exceptions, goals
     - PASS. Power 329.9 mW on the workload at tt_025C_1v80. Static IR drop 0.064% (VPWR) and 0.064% (VGND),
       fed at all 77 and 78 met5 pin shapes.
   * - size, mutants, rtl
     - OPEN, as before (131,987 cells; 24 of 30 and 13 of 20 mutants; 5,035 registers differ)
   * - routing
     - FAIL, 3 of 17 items: the router's markers above
   * - drc
     - FAIL, 3 of 14 items: m2.2 611, m1.2 507, m3.2 92, m1.7 67, m4.2 50, and six more rules with 1 to 23 each
   * - lvs
     - FAIL, 9 of 11 items: 86 shorts (VPWR with VGND through signal wires shorted to both), 568 wires touching
       the inner met1 of the 256x32 RAMs
   * - antenna
     - FAIL, 1,735 nets (no antenna repair in the flow yet)
   * - slack
     - FAIL, 33 of 42 items: setup -4.364 ns (185 endpoints), recovery -1.505 ns on ``rst_core_n``, removal
       -0.140 ns on 39 reset synchronizer endpoints, hold -0.094 ns on one scan path
   * - electrical
     - FAIL, 6 of 19 items: 3,330 slew and 671 capacitance violations at ss_100C_1v60
   * - clocks
     - FAIL, 26 of 28 items: clock-pin slew 564 ps at tt_025C_1v80 on 86 pins (limit 150 ps)
   * - sdc
     - FAIL, 21 of 25 items: port budgets were counted from the mean clock arrival, where the specification
       counts them from the pin. With the constraints of commit 05696cd, ``--only electrical,sdc`` on the same
       layout passes sdc (25 of 25)

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report`` (CLOCK_DB=build/final/beamdemod.odb)
     - FAIL. At ss_100C_1v60, clk_core 5.54 to 7.06 ns with 1.52 ns skew and clk_smp 3.18 to 4.45 ns with
       1.26 ns skew. At tt_025C_1v80, clk_core 3.96 ns with 0.84 ns skew and clk_smp skew 0.73 ns. clk_dec and
       clk_ctl pass everywhere, and ff_n40C_1v95 passes.
   * - ``make scan-sim`` (SCAN_DB=build/final/beamdemod.odb)
     - PASS, 8 chains, 1,478 s
   * - ``tests/reset/run.sh`` with NETLIST=build/final/beamdemod.v
     - FAIL on ``scan_out`` only, unknown in 115 of 115 samples because each chain ends on a functional flop
       without a reset. The control outputs are known in every sample, and the RTL run passes.
   * - ``make latency``
     - FAIL for queued bursts, as before (258.7 cycles at most)
   * - ``make pulse-width``
     - PASS, shortest gated phase 50.0%

The second run (``--only electrical,sdc``, commit f878e64 with the constraints of 05696cd) also shows the SRAM
address and mask pins held to the SDC's slew limit: at ff_n40C_1v95 the slew misses fall from 128 pins to 9.

Not run on this database: the ECO stage with repairs, antenna repair, the DRC deck's density rules (the command
skips them), and a check of the hand-off Liberty views against the database.
