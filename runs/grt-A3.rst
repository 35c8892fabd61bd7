Runs grt-A3 to grt-F3: the revised floorplan at global route
=============================================================

The first runs of the revised floorplan through global route, each ``make floorplan pdn place cts grt
THREADS=7`` in a worktree of its own with a build folder of its own. Synthesis ran once (95 s, 119,302 cells
in all, 1,047,837 um2) and its folder was copied to each.

- grt-A3: commit 5cb50d2, free placement.
- grt-B3: as grt-A3 with ``unit_regions`` holding ``u_solver`` in 1000 900 2400 1650 (39,203 cells).
- grt-C3: commit 43247b7 (region buffers split at 24 leaves), from grt-A3's placement, so only its tree and
  global-route stages ran.
- cts-E3: commit c63ea2c (the clk_smp gate and ungated groups buffered apart), from grt-A3's placement, to
  global route.
- grt-F3: commit 1dbfb9d (the RAM read registers of ``u_regs`` tied to the RAMs' pins), from grt-A3's placement.

The attempt before them, grt-A2 from commit f4fc02e, stopped in its placement stage with DPL-0033: the
legalizer's row check failed on 7,060 tap cells that stood under the hard channel blockages. The floorplan now
cuts the rows at the blockages before the taps go in (commit 5cb50d2).

Placement
---------

grt-A3's placement stage took 936 s (global placement 157 s, repair_design 694 s). The floorplan reads::

    floorplan: core 3145.94 x 2097.12 um at 1.500:1, die 3178.14 x 2118.88 um at 1.500:1
    floorplan: 647 rows clipped to the channel blockages, 16 parts kept
    place: clk_core           -0.2     -2.805         41          -

grt-B3's global placement took 527 s with the region, and its repair_design had printed no progress after 50
minutes (grt-A3's took under 12). It was stopped there. Its purpose was to relieve the solver's congestion, and
grt-A3's global route below shows almost none, so the region was not tried again.

Clock trees
-----------

At the tree stage, with placement parasitics (``flow/clock_report.tcl`` on each tree database):

======================== ================= ================= ===================== =====================
Clock at ss_100C_1v60     grt-A3             grt-C3            limit                 pads on clk_core
======================== ================= ================= ===================== =====================
clk_core insertion        3.851 to 4.566     3.449 to 4.058    3.5 ns, skew 0.6 ns   3,520 (A3), 614 (C3)
clk_core skew             0.715              0.609
clk_smp insertion         3.094 to 3.541     3.094 to 3.541    3.0 ns
======================== ================= ================= ===================== =====================

Every clock meets its insertion and skew limits at tt_025C_1v80 and ff_n40C_1v95 in both runs (clk_core 1.888 to
2.272 ns at tt in grt-C3). ``runs/cts-6-breakdown.tcl`` on grt-A3's tree traced the latest clk_core sinks to one
region buffer on 44 leaves::

    0.113    0.521    0.807    1.327 ^ u_clkctl/u_core_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    0.801    1.190    0.943   14.815 ^ clktree_clk_core_0_2_1_27905/X (sky130_fd_sc_hd__buf_16)

Commit 43247b7 splits such a region among buffers of at most 24 leaves at the same level, which grt-C3 shows.

The clk_smp path was pin buffer 0.598 ns (0.373 pF), gate 1.193 ns (0.212 pF, 0.955 ns slew), first region
buffer 0.530 ns, region buffer 0.612 ns (0.395 pF) and leaf 0.515 ns. The pin buffer stood beside the gate at
the west pin and also drove 1,600 um of wire to four ungated groups near ``u_clkctl``, and the gate drove the
wire to the centre of its sinks. Commit c63ea2c gives each of them a buffer beside the gate. Run cts-E3 reads
clk_smp 2.026 to 2.586 ns with 0.559 ns skew at ss_100C_1v60, within both limits, and leaves clk_core as in
grt-C3.

Global route
------------

grt-A3's stage took 2,239 s (clock balancing 643 s, repairs 1,377 s). Overflow, from the global router's
summary::

    first route      Total  3672212  1286747  35.04%   1 / 2 / 12
    after repair     Total  3673159  1310389  35.67%   2 / 2 / 22

The 22 left lie in four gcells: two in the solver at (1814.7, 655.5) and (1814.7, 752.1), each one track over
its capacity, and two on the read bus of ``u_snap3`` at (234.6, 1531.8) and (248.4, 1531.8), where its
``dout1`` pins meet the column's west channel. The first floorplan had 4,407 after its first route and 4,109
after repair (run route-11).

Timing on global-route parasitics at the end of the stage, against the repair's own figure:

========================================= ============ ========== ========== ===========
grt-A3                                    setup WNS    TNS        failing    hold WNS
========================================= ============ ========== ========== ===========
after the repair, on the first routes     -0.804       -12.9      73         +0.101
after the whole route again (stage end)   -1.099       -29.2      238        +0.066
========================================= ============ ========== ========== ===========

The stage's last route is made from scratch and sends some nets that the repair left alone along longer paths.
The worst path ends in an ``o21ai_0`` driving 0.044 pF with a 2.36 ns slew, and 586 pins exceed a slew or load
limit. The route stage repairs once more on these final routes before it routes in detail. That step alone on
grt-A3's database (``runs/grt-repair-study.tcl``, 1,067 s at seven threads) routed the placement again
(-0.540 ns, TNS -27.0 at 233, so the global route does not repeat the stage's last one exactly), repaired, and
reached -0.445 ns, TNS -12.6 at 64 endpoints, hold +0.100 ns. The worst path then runs from
``u_correlator/corr_beam[0]_reg`` to ``u_correlator/metric[1][6]_reg``, about 9 ns of logic, with 0.49 ns more
insertion at its launch than at its capture.

grt-C3's stage took 1,905 s (clock balancing 177 s). Its global route has no overflow, after the first route
and after the repair::

    first route      Total  3672219  1280437  34.87%   0 / 0 / 0
    after repair     Total  3673167  1304129  35.50%   0 / 0 / 0

============================ ============ ========== ========== =========== ============ ==============================
Stage end, global routes     setup WNS    TNS        failing    hold WNS    overflow     clk_core at ss_100C_1v60
============================ ============ ========== ========== =========== ============ ==============================
grt-A3                       -1.099       -29.2      238        +0.066      22           4.217 to 4.940, skew 0.723
grt-C3                       -0.669       -14.7      173        +0.080      0            3.728 to 4.441, skew 0.713
cts-E3                       -0.448       -19.0      193        +0.096      29           3.660 to 4.321, skew 0.660
grt-F3                       -0.371       -22.0      219        +0.091      34           not measured
============================ ============ ========== ========== =========== ============ ==============================

cts-E3's clock report at global route gives clk_smp 2.273 to 2.662 ns with 0.389 ns skew at ss_100C_1v60, within
both limits; clk_core misses only at ss_100C_1v60. grt-F3's 34 overflow lie in three gcells, each one horizontal
track over its capacity, two at x = 1814.7 um (y = 634.8 and 669.3) and one at (2304.6, 552.0) in the solver,
where grt-A3's solver gcells also lie. cts-E3's 29 lie in two gcells at ``u_snap3``'s read bus, as in grt-A3.
grt-F3's stage took 2,224 s.

The clock figures are from ``flow/clock_report.tcl`` on the global-route databases. clk_core meets both limits
at tt_025C_1v80 (2.077 to 2.478 ns in grt-C3) and ff_n40C_1v95. grt-C3's worst path runs from
``u_solver/accumulate_bank[0][0]_reg`` to ``u_solver/init_im[25]_reg``; the read of ``u_est`` by ``u_regs``
(launched at the RAM's falling edge, through a chain of buf_6 along the north band) is second.

The route stage ran on grt-C3's database by hand (``THREADS=14 openroad -no_init -exit flow/route.tcl``, so
without a make stamp). Its repair on the final global routes gave::

    route: repaired global routes: clk_core         -0.560     -2.726       31      0.095      0.000        0

The worst path ran from ``u_wgt/u_macro`` (read data launched at the falling edge) to
``u_regs/weight_word_q[15]_reg`` through 18 repeaters, about 650 um. This misses the 0.2 ns that a detailed route
waits for, so the run was stopped three minutes into the detailed route. Commit 1dbfb9d ties these registers to
the RAMs' pins (grt-F3).

grt-F3's global-route database was lost: its session was stopped while it printed the last report, taken for the
study step that was to follow, and make deleted the unfinished target. The figures above come from its log, and
the stage was run again from the same tree database. The second run gave the same figures to the last digit
(-0.371 ns, TNS -21.995 at 219 endpoints, hold +0.091 ns) in 1,547 s.

The route stage's repair alone on grt-F3's database (``runs/grt-repair-study.tcl``, 514 s) went from -0.342 ns
(TNS -20.5 at 207) to -0.415 ns, TNS -6.8 at 65 endpoints, hold +0.101 ns. The RAM read registers stood below
their RAMs (``u_regs/weight_word_q*`` at y = 1,616 to 1,654 um), but the four worst paths still ran from the
RAMs' ``dout0`` through 14 repeaters to them: repair had buffered each RAM output net as one tree towards its far
loads and put the register at its end. The tree stage now puts those other loads behind a buffer at the pin
(run grt-H3).

grt-H3, grt-F3's placement with that buffer (the flow of this record's last commit except the clk_core gate
buffer of cts-G3): no overflow after the first route or after the repair, and -0.637 ns (TNS -26.5 at 183) at the
stage end, where the solver's ``accumulate_bank`` to ``init_re`` paths and the correlator lead. The route stage's
repair alone (``runs/grt-repair-study.tcl``, 556 s) took it from -0.641 ns to -0.267 ns, TNS -2.2 at 19
endpoints, hold +0.101 ns. That is 0.067 ns short of the 0.2 ns that the detailed route waits for. The worst
paths are again RAM reads into ``u_regs`` (``u_plan`` to ``plan_word_q[4]`` through 15 repeaters), so the later
repairs rebuilt the repeater trees on the RAM output nets. Why they did so was not traced in this session.

cts-G3, grt-F3's tree with a ``clkbuf_16`` beside the clk_core gate (``clock_gate_buffers`` with clk_core,
which the flow now sets), read clk_core 3.266 to 3.949 ns with 0.683 ns skew at ss_100C_1v60 after the tree
stage, against grt-F3's 3.379 to 4.061 ns with the same skew, and setup -0.044 ns against -0.056 ns.

Not run on these databases: the detailed route, the ECO and sign-off.
