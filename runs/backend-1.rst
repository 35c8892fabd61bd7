Back end 1: clock tree to GDS on the first delay-mapped placement
==================================================================

The placed database of commit 3cf6b24 (``make place THREADS=8``, 164,032 nets before repair) was taken
through the new stages once, with ``make -o build/place/4_place.odb STAGE THREADS=6`` for each of ``cts``,
``clock-report``, ``grt``, ``route``, ``eco``, ``final``, ``gds`` and ``handoff``. The aim was a GDS and
a view of what stands between this placement and a clean route, not closure. Timing is at ss_100C_1v60
for setup and ff_n40C_1v95 for hold, with 5% OCV and propagated clocks.

The tree and the global route were built by ``flow/cts.tcl`` as of commit 665fb9c, before the tie cells
and the repair with free test ports were added (those were then tried on the same placed database in a
scratch copy, see below). Routing ran with ``antenna_iterations`` 0 and ``route_end_iteration`` 1 (two
router passes, since the value counts from 0), for the reasons below.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - cts
     - 235 s
     - trees 26 s, setup repair 186 s, hold repair 3 s
   * - clock-report
     - 50 s
     - three sessions
   * - grt
     - 207 s
     - ten congestion iterations; 50 ran over ten minutes and were stopped
   * - route
     - 3,893 s
     - two router passes, 24 and 28 minutes, then extraction of two corners (130 s)
   * - eco
     - 59 s
     - passed through (no repairs set); reads the SPEF and reports
   * - final, gds
     - 18 s, 55 s
     - picture included in final
   * - handoff
     - 220 s
     - abstract 8 s, then about 70 s a corner

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree
     - global route
     - detailed route
   * - clk_core setup WNS / TNS (ns)
     - -0.697 / -230.7
     - -11.995 / -7,417.8
     - -13.222 / -6,367.8
   * - clk_smp / clk_dec / clk_ctl setup WNS (ns)
     - +5.491 / +1.521 / +17.606
     - +4.875 / +1.031 / +17.543
     - +5.464 / +0.927 / +17.573
   * - hold WNS (ns), failing endpoints
     - +0.091, 0
     - -0.615, 62
     - -0.498, 57
   * - crossings (set_max_delay) WNS (ns)
     - -0.712
     - -2.814
     - -2.733
   * - overflow
     - n/a
     - 47,160
     - n/a
   * - router violations
     - n/a
     - n/a
     - 384,903
   * - antenna nets / pins
     - n/a
     - 1,298 / 2,081
     - 1,164 / 1,829
   * - design area (um2), utilization
     - 3,278,239, 49%
     - 3,278,239, 49%
     - 3,278,239, 49%

The repair after the tree took clk_core from -7.771 to -0.697 ns with 145 buffers and 1,173 upsized
cells. Placement has no timing repair, so this is the first repair the netlist has seen. Hold needed
150 buffers.

Report excerpt (``build/cts/reports/slack.txt``)::

    group         setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
    clk_core         -0.697   -230.699     1099      0.091      0.000        0
    clk_smp           5.491      0.000        0      0.163      0.000        0
    clk_dec           1.521      0.000        0      0.173      0.000        0
    clk_ctl          17.606      0.000        0      0.178      0.000        0
    asynchronous      6.378      0.000        0      0.100      0.000        0
    path_delay       -0.712     -1.371        2          -      0.000        0

Clock trees
-----------

``make clock-report`` on ``build/cts/5_cts.odb`` (late arrival of the rising edge, placement
parasitics, 14 RAM clock pins among the clk_core sinks):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Min / mean / max (ns)
     - Skew (ns)
     - Result
   * - ss_100C_1v60
     - clk_core
     - 18,353
     - 5.069 / 5.571 / 6.062
     - 0.993
     - fails insertion (3.5) and skew (0.6)
   * - ss_100C_1v60
     - clk_smp, clk_dec, clk_ctl
     - 706, 148, 161
     - max 2.405, 2.338, 1.004
     - 0.145, 0.168, 0.012
     - pass
   * - tt_025C_1v80
     - clk_core
     - 18,353
     - 2.803 / 3.093 / 3.426
     - 0.623
     - fails skew
   * - tt_025C_1v80
     - clk_smp, clk_dec, clk_ctl
     -
     - max 1.365, 1.286, 0.575
     - 0.089, 0.069, 0.008
     - pass
   * - ff_n40C_1v95
     - every clock
     -
     - clk_core max 2.298
     - clk_core 0.442
     - pass

The RAM clock pins arrive at 5.57 to 5.79 ns at ss, within the flops' spread, so the macro tree is
balanced with the register tree. The miss is the depth of the gated clk_core tree: ten levels of
``clkbuf_16`` after the gate at 0.3 to 0.45 ns each at ss, for 3.6 ns from the gate to a leaf. The
input net from the clk_core pin to the first buffer is another 0.7 ns, because the tree's root buffer
stands far from the pin and the SDC's ``buf_4`` drives 0.21 pF. The ungated clk_core sinks (reset
synchronizer, enable, stop and FIFO handshake flops) are balanced to the gated ones by a chain of 14
``clkbuf_16`` delay buffers, and their last stage drives 13 sinks with a slew of 1.13 ns, which makes
them the latest sinks (6.06 ns). The same chain puts 4.8 ns of skew between the enable flop and the
clk_core gate, which the gating check pays.

The clock report was seen to fail on bad input in three ways: with the configured limits it fails on
the real clk_core miss (exit status 2 from make); with ``CLOCK_LIMITS="clk_core=6.5 skew=1.1"`` it passes;
with ``clk_core=6.5 skew=1.1 clk_dec=2.0`` it fails on clk_dec alone (2.338 > 2.0); an unknown clock
name (``clk_nothing=1``) stops it with an error, and so does a session that cannot start (run under plain
tclsh without ``THREADS`` before the default was added).

Congestion
----------

Global routing ended with 47,160 overflow after ten iterations, 27 and 23 at the worst horizontal and
vertical edges. Usage is 38% overall, so the overflow is local: of 11,560 congested gcells, 11,435 carry
mostly ``u_solver`` nets, and 47,016 of the overflow lies in the solver's region at the south-east
(x 2,000 to 2,750 um, y 0 to 750 um). The solver is placed at the same 0.5 density as the rest, but its
wide complex buses need more tracks than that leaves. The global-route timing shows the detours
(a flop output loaded with 0.85 pF in the solver, clk_core insertion up to 7.96 ns).

``repair_antennas`` found 2,137 violations, inserted 539 jumpers and 6,167 diodes, and then had not
finished rerouting its 27,615 nets after 25 minutes, so it was stopped and left out
(``antenna_iterations`` 0). Detailed routing with four iterations ended its first pass with 339,758
violations (164,576 met1 shorts) after 24 minutes and stood at 352,610 at 40% of the second, so it was
stopped too and run again with a single pass.

The routed figures use the SPEF of each corner, extracted with the kit's OpenRCX rules. They are no
guide to the design, because 384,903 router violations (219,659 met1 shorts) stand in the database and
the worst clk_core path starts at a solver flop whose output carries 0.87 pF. The route stage printed
20,959 violations, counted from the router's report file, which holds far fewer markers than the router
counts; the script now takes the router's own count.

The GDS (``build/final/beamdemod.gds``, 254 MB) holds the 185 kit cells used, both SRAMs with their
subcells, 847,300 via, 354,622 via2 and 286,828 via3 shapes in the block's own wiring, and a label on
each of the 169 signal pins and both supply pins. Fill added 281,477 decap and 67,569 fill cells. The
hand-off Liberty gives clk_dec to ``llr_valid`` as 3.08, 1.65 and 1.07 ns at ss, tt and ff, one model per
session.

Scratch trial of the tree stage
-------------------------------

The present ``flow/cts.tcl`` (tie cells spread with ``repair_tie_fanout``, ``repair_design`` after the
tree with ``test_mode`` and ``scan_en`` free of case analysis) was run on the same placed database in a
scratch folder with one thread (343 s). Slew and capacitance violators after the tree fell from 322 to
74, the rest being solver nets up to 0.07 ns over. The tie net to the SRAM write masks (4.02 ns slew) and
``test_mode`` (7.98 ns at the reset bypasses) are repaired. Setup and hold are as above. This database
was not routed.

Next steps
----------

- Lower the solver's density before routing: pad its cells (``set_placement_padding -instances``) or
  place it in a region of its own at about 0.35, and judge the result by the global-route overflow.
- Restore ``antenna_iterations`` 5 and ``route_end_iteration`` 64 once the overflow is near zero.
- Shorten the clk_core tree: larger clusters and a root buffer at the pin, and keep the ungated sinks
  near the gate, so that the balancing chain is not needed.
- Set ``eco_repairs`` to ``design hold`` once the route is clean; the ECO stage has not yet been run with
  repairs.

Not run: the ECO repairs, sign-off, LVS and DRC decks, IR drop, and any check of the GDS beyond the
script's own counts.
