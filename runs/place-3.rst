Placement 3: delay-oriented mapping and setup repair at placement
=================================================================

``make place THREADS=8`` at commit 02c3c47 (synthesis with ``flow/abc_map.abc``, run record
Synthesis 2, and one ``repair_timing -setup -skip_last_gasp`` pass after ``repair_design``). Timing at
ss_100C_1v60 with 5% OCV, 3% setup uncertainty, scan flops and root clock gates, ideal clocks and
placement parasitics, as in Placement 2.

A first try of the new synthesis without the repair pass (same floorplan and settings as Placement 2)
read -7.40 ns. Its worst path showed the cause: from ``u_solver/g_lane[1].u_lane/shift[0]_reg`` to
``u_solver/complex_re[0][51]_reg`` the logic took 9 ns and the last six cells 7.4 ns, each a
``nand2_1``, ``inv_1`` or ``clkbuf_1`` driving 0.08 to 0.11 pF of wire at slews of 1.3 to 1.4 ns,
which ``repair_design`` leaves alone under the 1.5 ns limit. In a scratch session on that database one
``repair_timing`` pass resized 961 cells and added 110 buffers in 124 s and read -0.66 ns. The pass was
then put into the stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2 (6daf348)
     - without repair_timing (3cf6b24)
     - Placement 3
   * - clk_core WNS / TNS (ns)
     - -7.73 / -9,322
     - -7.40 / -5,732
     - -0.78 / -375
   * - failing clk_core endpoints
     - 3,571
     - 2,815
     - 1,281
   * - clk_smp / clk_dec / clk_ctl WNS (ns)
     - +5.08 / +0.10 / +17.70
     - +5.76 / +1.73 / +17.66
     - +5.76 / +1.73 / +17.66
   * - recovery / crossings WNS (ns)
     - +7.63 / +2.40
     - +6.73 / +2.27
     - +6.73 / +2.27
   * - design area after repair (um2)
     - 
     - 3,189,524 (47%)
     - 3,191,924 (48%)

Legalization cost 0.12 ns (-0.66 in the scratch session before detailed placement, -0.78 after).
Stage times: global placement 72 s, ``repair_design`` 469 s, ``repair_timing`` 114 s, detailed
placement 4 s.

Failing clk_core endpoints by unit: ``u_solver`` 467, ``u_covariance`` 457, ``u_combiner`` 338,
``u_regs`` 17, ``u_correlator`` 2. The worst path runs from ``u_combiner/column_hot[0]_reg`` to the
enable of ``u_combiner/next_time[0][*]_reg`` (-0.78 ns). In the scratch session the groups were
``u_covariance/latched`` (398 endpoints, -0.64), ``u_solver/complex_im`` (235, -0.59),
``u_combiner/spare_weight`` (186, -0.45), ``u_combiner/next_time`` (57, -0.35) and smaller ones in the
solver's formatting and accumulation, the covariance's running sums and normalization shift, and the
register read mux. These are the next RTL fixes; the bar at placement is -0.57 ns.
