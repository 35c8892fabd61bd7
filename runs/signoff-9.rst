Run signoff-9: the merged RTL laid out from synthesis, stopped in the route stage
=================================================================================

``make signoff THREADS=8`` in a new worktree with an empty build folder, on the flow of commit 7846da8 and the
RTL of commit 420ff03 (the sample-time wrap, group slot and crossing mends together, for the first time). It is
the first run of the revised floorplan to reach the detailed route. Every stage time is the stage's own.

=============================== =============================================================== ==========
Stage                           Result                                                          Time
=============================== =============================================================== ==========
synth                           written; Yosys 147 s                                            147 s
floorplan, pdn                  as before                                                       15 s
place                           repair_design 6,451 buffers on 5,397 nets; repair_timing        1,305 s
                                -2.470 to -0.158 ns; after legalization clk_core -0.187 ns,
                                TNS -5.07 at 69; all five placement checks pass (470 crossing
                                endpoints bounded, 619,504 supply pins on a net)
cts                             clk_core -0.008 ns (TNS -0.02 at 4), hold +0.098 ns; clk_dec    1,070 s
                                -0.649 ns at 1 (``llr_data[5]``: the register's Q also feeds
                                a gate 515 um away)
grt                             first route overflow 18; clock balance; repair_design 780       2,266 s
                                buffers on 420 nets; repair_timing -1.970 to -0.355 ns, hold
                                +0.101 ns; whole route again: overflow 52 (the congestion
                                report names three gcells of ``u_solver`` with one track over
                                each); clk_core -1.091 ns, TNS -21.2 at 134; clk_dec +0.014 ns
route, repair on global routes  repair_design 628 buffers on 188 nets; repair_timing -1.419 to   460 s
                                -0.365 ns; clk_core -0.365 ns, TNS -1.12 at 23; hold +0.105 ns;
                                every other group met
route, antennas                 1,761 antenna nets on the global routes, 11 after the repair    125 s
route, detailed route           markers after passes 0 to 12: 160,728 106,624 99,243 29,595     9,403 s
                                12,733 8,471 6,176 5,049 3,967 3,016 1,249 737 629; at the
                                end 498 met1 and 127 met2 shorts and spacing, 4 met4 shorts;
                                502 antenna nets
route, first antenna round      1,848 diodes; check_placement failed on one padding failure
                                (a tie cell, ``u_clkctl/u_smp_reset/stage_q[0]_reg_6779``, at
                                408.0, 1,052.6 um, beside a diode); the stage stopped, and
                                make deleted nothing because the stage had saved nothing
=============================== =============================================================== ==========

Of the 629 markers left, 596 lie in one patch of ``u_solver`` from (2,002, 475) to (2,062, 570) um; the
nets with the most are ``u_solver/net2550`` (85) and ``scan_en_fanout0_341_net`` (53). On the global-route database that
patch holds cells over 62% of its area, no more than its neighbours, but 29 ``buf_16`` and 9 ``buf_12``
(repair buffers of the broadcast nets of ``complex_re`` and ``complex_im``) beside 35 scan flops; the wide pins
of so many large buffers together are the likely cause, not yet shown. Passes 0 to 2 took about 16 minutes each at eight threads, and the later ones 5 to 13 minutes with the work on
fewer threads. The counts follow run route-9's on the first floorplan (155,456 97,136 91,166 26,185 10,895 ...
337). After pass 2 the markers were 64,554 met1 shorts, 15,292 met1 spacing, 10,595 met2 shorts and 4,810 met3
shorts; the placed standard cells (taps, fill and decap aside) fill 40 um bins to 81% at most (``u_covariance``
at 2,040, 1,560 um), and 98% of bins to less than 70%.

The worst path after the route stage's repair is the ``u_est`` read into ``u_regs/estimate_word_q[19]`` at
-0.365 ns: the SRAM's falling-edge read (clock to ``dout0`` 1.41 ns) runs through fifteen repeaters (3.15 ns)
to a register 23 um below the macro, because ``dout0`` leaves the macro's north side, which faces the channel,
and the channel and the gaps between the RAMs hold no rows. The other failing endpoints are ``u_correlator``
metric registers within 0.08 ns.

The global-route stage writes the congestion report of its incremental passes to a file named
``clock_balance_at_global_route`` in the checkout's root (the name of a Tcl variable of the stage; why the tool
takes it was not traced). No ``-end_incremental`` call names a report file. The next change to the stage names
one in each call, which reruns the stage, so it was left out of this run.

``make reset-sim`` on this run's netlist passed (1,047 samples, none unknown, netlist and RTL).

The stop
--------

The route stage set the tie cells' padding for its legalization and kept it through the antenna rounds.
``repair_antennas`` placed a diode beside a tie, and ``check_placement -verbose`` counted that as a padding
failure and stopped the stage, which writes its database only after the antenna rounds. The 9,403 s of detailed
routing were lost. Commit 7b89c94 sets the padding to none before the antenna repairs, saves the detailed routes
before the rounds, names the incremental route's congestion report, and lets the route stage take its own thread
count. ``make signoff ROUTE_THREADS=14`` was started on the same build folder at that commit: only the route
stage's stamp changed, so it began again from this run's global routes (run signoff-9b). Its repair on the global
routes gave the same figures at fourteen threads (clk_core -0.365 ns, TNS -1.12 at 23, hold +0.105 ns), with 4
antenna nets left on the global routes against 11. Its detailed route read 160,324 106,923 100,979 31,060
13,431 7,533 5,877 4,443 markers after passes 0 to 7, passes 0 to 2 taking about 9 minutes each; it was still
routing when this record was written, with the antenna rounds, the ECO stage, the final views, the sign-off run
and the own checks to follow in the same make.

Run signoff-9b was stopped at the end of its session in pass 8 of its detailed route and saved nothing after the
global routes. Run signoff-10 (runs/signoff-10.rst) routed again from the same global routes.
