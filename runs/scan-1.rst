Scan 1: eight chains stitched at placement
==========================================

``make place THREADS=2`` at commit 536e096 (placement 3's flow with ``flow/scan_stitch.tcl`` called after global
placement), then ``make check-floorplan`` and ``make scan-sim`` on its database. Synthesis, floorplan and power
grid are those of placement 3.

The stitching found 19,354 scan flops: 18,339 on ``clk_core``, 706 on ``clk_smp``, 148 on ``clk_dec`` and 161 on
``clk_ctl``. It took 11 s.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Wire estimate (um)
     - Last flop
   * - 0
     - ``clk_core``
     - 3,668
     - 78,127
     - ``u_solver/g_lane[0].u_lane/product_q[43]_reg``
   * - 1
     - ``clk_core``
     - 3,668
     - 62,385
     - ``u_derotate/delay_q[1][9]_reg``
   * - 2
     - ``clk_core``
     - 3,668
     - 66,684
     - ``u_scheduler/slot_skipped_reg``
   * - 3
     - ``clk_core``
     - 3,668
     - 67,381
     - ``u_scheduler/fetch_index[3]_reg``
   * - 4
     - ``clk_core``
     - 3,667
     - 63,226
     - ``u_covariance/latched[0][161]_reg``
   * - 5
     - ``clk_smp``
     - 706
     - 20,833
     - ``u_clkctl/smp_stopped_q_reg``
   * - 6
     - ``clk_dec``
     - 148
     - 10,333
     - ``u_clkctl/u_dec_reset/stage_q[1]_reg``
   * - 7
     - ``clk_ctl``
     - 161
     - 10,930
     - ``u_clkctl/u_ctl_reset/stage_q[1]_reg``

Four chains would have ended on a flop that the rule keeps off the end, and the script moved a neighbour there:
chain 2 on ``u_regs/bursts_done_q[11]_reg``, chain 3 on ``u_regs/gaps_q[12]_reg``, chain 6 on the reset synchronizer
stage ``u_clkctl/u_dec_reset/stage_q[0]_reg`` and chain 7 on ``u_regs/pin_wdata_q[25]_reg``, which samples a port.

Timing at ss_100C_1v60, ideal clocks, placement parasitics, against placement 3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Scan 1
   * - clk_core WNS / TNS (ns)
     - -0.78 / -375
     - -0.74 / -381
   * - failing clk_core endpoints
     - 1,281
     - 1,467
   * - clk_smp / clk_dec / clk_ctl WNS (ns)
     - +5.76 / +1.73 / +17.66
     - +2.99 / +1.73 / +17.59
   * - recovery / crossings WNS (ns)
     - +6.73 / +2.27
     - +6.61 / +2.24
   * - buffers from ``repair_design``
     - 3,176
     - 3,905
   * - design area after repair (um2)
     - 3,191,924 (48%)
     - 3,195,086 (48%)

The worst ``clk_smp`` path is now ``scan_out[5]`` from ``u_clkctl/smp_stopped_q_reg``, across the die to the south
pins. No scan port or link is among the failing ``clk_core`` endpoints. ``repair_design`` took 2,158 s on two threads
(placement 3: 469 s on eight); the share of the scan nets in that was not measured.

The run showed that ``repair_design`` left ``scan_en`` unbuffered (19,354 loads, 484 ns slew) and ``test_mode`` at
7.8 ns, because it skips nets under case analysis. The placement stage now lifts the case analysis on both around
``repair_design`` (commit 4f02f04). The same step on a copy of this database added 559 buffers in 31 nets, 537 of
them on ``scan_en`` (35 levels deep), and left no slew or capacitance violation on either net. Before a new timing
repair the clk_core WNS read -0.79 ns. The full stage has not been rerun with that change.

``make check-floorplan`` passed every target and all 26 scan items, on this database and on the copy with the
buffered ``scan_en``. On a scratch copy with the link into flop 1000 of chain 3 cut, it failed::

   check-floorplan: FAIL  scan chain 3 runs from scan_in[3] to scan_out[3] through 1000 flops 0 scan inputs and no scan_out after u_covariance/product\[5\]\[0\]_reg
   check-floorplan: FAIL  every scan flop on a chain (2668 of 19354 left out)

``make scan-sim`` wrote the netlist from this database, compiled it in Icarus Verilog in 9 s and shifted all eight
chains in 1,104 s. Every chain returned its pattern after exactly its stitched length::

   scan: chain 4 on clk_core: 3731 bits out after exactly 3667 cycles, pass
   scan: chain 0 on clk_core: 3732 bits out after exactly 3668 cycles, pass
   scan: PASS, 8 chains

``tests/scan/run.sh --cut 6:50`` cut the link into ``u_llr_out/skid_q[0][29]_reg``, flop 50 of chain 6, and
failed in 7 s::

   scan: chain 6 on clk_dec: FAIL, 212 of 212 bits differ at 148 cycles, and no delay within 32 cycles fits

On the netlist of an earlier stitched database, before repair, a stitching report with chain 6 one flop short
(147) failed the same way, with "102 of 211 bits differ at 147 cycles; the pattern comes out after 148".

Not run: the full stage with the ``scan_en`` repair of commit 4f02f04, hold at the fast corner, and the sign-off
crossing check on the stitched chains.
