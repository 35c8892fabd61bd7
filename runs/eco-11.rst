Run eco-11: the ECO with placement estimates during its repairs, through the reroute
===================================================================================

``make eco THREADS=14`` on route-10's detailed routes (the build folder of runs route-10 and signoff-7), with
``flow/eco.tcl`` of commit 6877920: the edit of ``runs/eco-11-edit.patch`` (placement estimates after the antenna
repair and the extracted SPEF read again, so that each net that a repair makes or changes is timed with an
estimate of its wire; no incremental global route during the repairs; guides for the nets without old wiring from
a full global route that keeps every wire). Run eco-10 (commit 6e98b0e) is the comparison. Figures from
``build/eco/eco.log``, ``eco_route.log``, ``eco_clean.log`` and ``build/eco/reports/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-10
     - eco-11
   * - after the repairs (edit session): clk_core setup WNS, failing; hold at tt_025C_1v80
     - -0.423 ns, 5; +0.101 ns
     - -0.546 ns, 2; +0.101 ns
   * - cells added, nets touched
     - 9,736, 5,166
     - 9,757, 4,832
   * - edit step
     - 341 s
     - 3,070 s, of which about 2,600 s the global route for guides (one thread busy)
   * - nets to route; guides from old wiring, from the global route
     - n/a
     - 15,588; 15,210, 378
   * - held route: time, router violations at its end
     - 3,777 s, 4,045
     - 3,861 s, 4,014
   * - router passes over the whole database: markers before, after; time
     - 1,958, 754; 1,974 s
     - 1,948, 728; 1,763 s
   * - antenna nets after the stage
     - 317
     - 303
   * - extracted after the reroute: clk_core setup WNS / TNS / failing, ss_100C_1v60
     - -0.821 / -24.7 / 165
     - -9.121 / -108.4 / 275
   * - hold after the reroute (stage report)
     - +0.055 ns
     - +0.081 ns

The markers and the antenna nets come out a little lower, the setup much worse. The worst path
(``u_solver/accumulate_init_code[1][1]_reg`` to ``u_solver/init_im[10]_reg``, -9.121 ns) runs through
``rebuffer16023``, a ``buf_12`` that the setup repair added: its net ``net16014`` joins 9 pins within 110 by 710 um,
but loads the buffer with 1.479 pF after the reroute, and the ``a21oi_4`` at its far end takes 9.43 ns. The net
is one of the 378 that took their guides from the global route for guides, and it has 617 guide boxes there: with
every old wire kept as usage, the global route finds no room in the solver's region and sends the new net round
it, and the detailed router follows the guides. The next paths (-1.688 to -1.197 ns) end in the solver as well.

Decision: the estimates during the repairs stay (they gave the new nets wire in the edit), but the guides from a
full global route over the kept wiring do not serve the new nets in the solver's congestion. This run's layout
went no further (no sign-off run on it); the next ECO needs guides for the new nets that stay near their pins, or a
check of each new net's routed length against its bounding box before the reroute is kept. Run signoff-7 (eco-10)
remains the latest layout that the sign-off command has been run on; nothing is signed off.
