Run grt-A4: the flow of commit 7e45472 on a new machine
=======================================================

The build cache was gone, so ``make grt THREADS=7`` ran from synthesis on the flow of commit 7e45472 (grt-H3's
register change and cts-G3's clk_core gate buffer together, for the first time). The RTL is that of 7e45472,
before the mends of the sample-time wrap and the group slot timing.

=============================== ============================================= =====================
Stage                           Result                                        Time
=============================== ============================================= =====================
place                           clk_core -0.200 ns, TNS -2.805 at 41, all     1,349 s
                                placement checks passed
cts                             clk_core -0.044 ns, TNS -0.262 at 6, hold     1,003 s
                                +0.099 ns, clk_dec -0.006 ns
grt, first attempt              stopped in repair_timing -setup (RSZ-0074)    about 25 min
grt, second attempt             stopped in repair_timing -setup (GRT-0228)    about 20 min
=============================== ============================================= =====================

The first attempt, with flow/grt.tcl of 7e45472, timed the repair on global-route parasitics outside incremental
mode. repair_design buffered 364 nets (761 buffers), and repair_timing began at -1.949 ns with 1,689 failing
endpoints. It then stopped on a net that it had buffered itself::

    [WARNING EST-0026] Missing route to pin u_correlator/rebuffer9719/A in net u_correlator/_04534_.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_correlator/_10867_/Y' and net
    'u_correlator/_04534_' at grid (1376550, 1555950): found route to 1 pins, expected 2

The same script ran to its end on earlier machines (grt-A3 to grt-H3). The second attempt began incremental
routing right after the first route, ahead of the clock balance, which inserts 777 buffers and legalizes. It
stopped at the first timing update of repair_timing::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (369, 200) usage=65535 limit=3000

The route stage, whose repair runs in incremental mode from a whole route, served on grt-C3 and grt-H3. So
flow/grt.tcl now balances the trees, routes again from scratch and only then starts incremental mode for the
repair, which it ends before the final whole route. That order was started on this run's tree database as
grt-A5 and had not finished when these records were written.

On the tree database, with placement estimates, the u_regs RAM read paths meet with 3.3 ns to spare
(``u_plan`` dout0[4] to ``plan_word_q[4]``: SRAM clock to output 0.875 ns, three repeaters 0.85 ns). The
capture registers stand in the logic rectangle below each north RAM, about 420 um from the port 0 pins on the
RAM's far side, because the channel above the RAMs and the gaps between them hold no rows. The global routes run
round the RAM, so the first stretch of each net is driven by the SRAM itself for about 600 to 800 um. That is the
likely cause of grt-H3's worst paths, and it was not measured on global routes in this run.

Not run: global route to its end, the detailed route, the ECO and sign-off.
