Run signoff-10: the present RTL's detailed routes, signed off without the ECO stage
===================================================================================

The route stage of commit 7b89c94 (``make route ROUTE_THREADS=14``, checkout at 1421a16) ran again from run
signoff-9's global routes, since signoff-9b had been stopped at the end of its session in pass 8 and had saved
nothing after the global routes. Its figures up to the detailed route repeat signoff-9b's: the repair on the global
routes gave clk_core -0.365 ns (TNS -1.12 at 23 endpoints) and hold +0.105 ns, and the antenna repair on the global
routes left 4 of 1,761 antenna nets.

=============================== =============================================================== ==========
Step                            Result                                                          Time
=============================== =============================================================== ==========
detailed route, 13 passes       markers after passes 0 to 12: 160,324 106,923 100,979 31,060     7,021 s
                                13,431 7,533 5,877 4,443 3,251 2,355 1,041 677 414; at the end
                                228 met1 and 70 met2 shorts, 99 met1 and 16 met2 spacing, 1
                                mcon cut spacing; 345 of the 414 in the ``u_solver`` patch from
                                (2,002, 475) to (2,062, 570) um that run signoff-9 found
detailed routes saved           ``build/route/7_detailed.odb``; 467 antenna nets                2 s
first antenna round             ``repair_antennas`` found 889 antenna violations; the router's  stopped
                                passes began again from all nets: 102,371 55,207 50,441 32,103
                                23,306 markers after passes 0 to 4, 38 minutes; stopped by hand
                                in pass 5
=============================== =============================================================== ==========

At that pace two rounds would have taken about three hours more, and the ECO stage (about 2.5 hours at fourteen
threads in run eco-12) and the sign-off run would not have fitted in the session. The round was stopped, and commit
93c3c00 made the antenna rounds a stage of their own (``flow/route_antenna.tcl``), with none by default, since the
ECO stage repairs antennas on the detailed routes and reroutes only the nets that it changes. The route stage's
commands up to the saved database are unchanged from 7b89c94 apart from one report line. Its new stamp was written
with ``make build/route/inputs.sha ROUTE_THREADS=14`` and the saved database's date set after it, so that make took
this run's detailed routes as the route stage's output; a fresh build routes them again.

``make gds handoff power-sources ECO_REPAIRS=none ROUTE_THREADS=14`` at commit 93c3c00 then ran the antenna stage
(no round; 467 antenna nets; extracted, clk_core setup -1.050 ns, TNS -18.65 at 94 endpoints, hold +0.067 ns at
ff_n40C_1v95), passed the routed database through the ECO stage (``ECO_REPAIRS=none``, commit 648a29e), and wrote
the final database (131,002 core cells, 6,608 diodes, 56,659 taps), the GDS and the hand-off views of each corner.
``make power-sources`` did nothing, because the committed feed points were newer than the build by date; they were
the first floorplan's (fixed in commits 2d603d5 and 011ac70).

Sign-off
--------

``signoff run signoff/beamdemod.toml --out build/signoff/full -j 8`` from a checkout of 93c3c00 took 51 minutes::

    SIGNOFF FAIL beamdemod (not signed off): 20 passed; failed: rtl, ir, clocks, record; open: routing, antenna,
    drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

- ir: the first floorplan's feed points lie on no wire of the revised grid. ``signoff run --only ir --out
  build/signoff/ir`` with the regenerated points (154 a rail) passed both items.
- clocks: 28 of 29 items passed; the one failure is that nothing fails under signoff/pending's clocks row any
  more. Clock-pin slew, signoff-8's open item, passes.
- record: runs/signoff.csv held signoff-8's figures.
- rtl: 7 of 20,831 registers differ, ``u_solver.norm_index2[0]`` to ``[6]``. Synthesis extracted
  ``u_solver.norm_length1`` as a state machine and recoded it (``build/synth/synth.log``), its bit 3 became the
  unnamed register ``u_solver/_36516_`` (D = ``pivot_length[3]``), and norm_index2, which it feeds, cannot be
  matched. Run signoff-8's RTL passed this check. A synthesis trial (``make synth`` at b573baa with ``(*
  fsm_encoding = "none" *)`` on ``norm_length1``) found no state machine there, and its netlist names
  ``norm_length1[3]``; the trial was not laid out.
- slack: setup at ss_100C_1v60 -1.050 ns at 94 of 53,652 endpoints (TNS -18.65), the worst in ``u_solver`` through
  an ``inv_1`` and a ``clkbuf_2`` at 1.05 and 1.20 ns slew; the ``u_est`` read into ``u_regs/estimate_word_q[19]``
  at -0.803 ns. Hold at ss_100C_1v60 -0.126 ns at 3 endpoints from ``scan_in[2]``. The route stage's extraction, at
  two corners, showed no hold miss.
- electrical: 1,734 slew and 411 load pins over at ss_100C_1v60; the worst loads are the register port's RAM
  outputs (``u_est/u_macro/dout0[17]`` 237.7 fF against 27.56 fF).
- routing 390 markers and 117 trace shorts, drc 85 markers over 5 rules, lvs 24 shorts (no RAM-edge fault), antenna
  467 nets.
- Passed: lock, design, size, structure, equiv, bench (18 of 18, 713.3 kgps), crossings, coverage, placement,
  power (287.12 mW), grid, macros, parasitics, corners, gatesim, constrained, exceptions, sdc, mutants, goals.

Run signoff-10b
---------------

With the revised feed points (commit 011ac70) and signoff/pending renewed from the figures above (commit b573baa:
the clocks row removed, an rtl row added), ``signoff run signoff/beamdemod.toml --out build/signoff/full10b -j 8
--record`` from a checkout of b573baa ran on the same layout and build in 49 minutes::

    SIGNOFF OPEN beamdemod (not signed off): 22 passed; open: rtl, routing, antenna, drc, lvs, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every open item repeats signoff-10's figures. ir passed (0.80% on VPWR, 14.4 mV; 0.80% on VGND, 14.5 mV), clocks
passed its 28 items, and record wrote the run's 14 figures to runs/signoff.csv (setup -1.0496 ns, hold -0.1263 ns,
cell area 1,449,730 um2, wire length 8,734,230 um, 287.12 mW, 713.3 kgps).

Every open figure is one that the ECO stage's repairs (antenna, slew and load, setup, hold) address, except the
rtl failure, the marker patch in ``u_solver`` and the register port's RAM reads, whose pins face the rowless
channel north of the RAMs.

Own checks on this layout (``make clock-report scan-sim check-handoff check-handoff-bad`` with
``CLOCK_DB`` and ``SCAN_DB`` at the final database): clock-report fails (clk_core 3.551 to 4.392 ns with 0.841 ns
skew and clk_dec 3.028 ns insertion at ss_100C_1v60; the other corners pass), scan-sim passes (8 chains), and
check-handoff passes all 1,037 items on the real views for the first time, with its bad input caught on all 11
breaks. ``make latency``, ``make pulse-width`` and ``make regport`` passed on the same RTL at commit 1421a16 (run
own-26a: uncontended 172.4 and 183.3 core cycles, every gated root phase 50.0%, crossing monitor 0 errors).
``make check-floorplan`` on this layout's placement (run signoff-9's) passed its 124 items. ``make reset-sim`` was
not run again: this layout's synthesized netlist is signoff-9's, on which it passed.

The layout picture is doc/images/signoff-10.png (``flow/image.tcl`` on ``build/final/beamdemod.odb``).
