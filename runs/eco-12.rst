Run eco-12: the ECO on route-11's routes, with box guides for new nets that the global route sends round
========================================================================================================

``make eco THREADS=14`` on run route-11's detailed routes (the clock trees of commit 9f46852), with the ECO of
commits 6877920 (placement estimates during the repairs, guides from a full global route over the kept wiring) and
26c11fb (a new net whose global-route guide leaves the box of its cells by more than 3 gcells gets that box, widened
by one gcell, on met1 to met4). Run eco-11 (route-10's routes, without the box guides) is the comparison. Figures
from ``build/eco/eco.log``, ``eco_route.log``, ``eco_clean.log`` and ``build/eco/reports/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-11 (route-10)
     - eco-12 (route-11)
   * - before the repairs (extracted): clk_core setup WNS / TNS / failing; hold
     - -1.452 / -148.4 / 395; -0.117 ns
     - -1.578 / -78.1 / 253; -0.035 ns (-0.583 ns at ss_100C_1v60 into a scan input)
   * - after the repairs (edit session): clk_core setup WNS, failing; hold
     - -0.546 ns, 2; +0.101 ns
     - -0.225 ns, 2; +0.100 ns
   * - cells added, nets touched
     - 9,757, 4,832
     - 9,379, 4,451
   * - edit step
     - 3,070 s
     - 3,449 s, most of it the single-threaded global route for guides
   * - nets to route; guides from old wiring, from the global route, from the box of their cells
     - 15,588; 15,210, 378, none
     - 14,764; 14,533, 213, 18
   * - held route: time, router violations at its end
     - 3,861 s, 4,014
     - 4,033 s, 3,867
   * - router passes over the whole database: markers before, after; time
     - 1,948, 728; 1,763 s
     - 1,924, 719; 1,697 s
   * - antenna nets after the stage
     - 303
     - 299
   * - extracted after the reroute: clk_core setup WNS / TNS / failing, ss_100C_1v60
     - -9.121 / -108.4 / 275
     - -0.935 / -32.4 / 160
   * - hold after the reroute (stage report)
     - +0.081 ns
     - +0.091 ns
   * - slew / capacitance pins over the limit at ss_100C_1v60 after the reroute (stage report)
     - n/a
     - 682 / 95; worst load 0.25 pF against 0.19 (``u_solver/complex_im[1][60]_reg/Q``)

No new net routed far from its pins this time: the largest load over its limit is 0.25 pF, against eco-11's
1.479 pF on ``net16014``. The worst path after the reroute is the same family as signoff-7's
(``u_solver/accumulate_init_code[0][0]_reg`` to ``u_solver/init_re[25]_reg``, -0.935 ns): the register's output
runs through three large buffers to 16 loads, and an ``a21oi_4`` driving 0.151 pF rises with a 1.63 ns slew. The
worst slews at ss_100C_1v60 are the inputs of four clk_core branch buffers (2.41 ns at
``u_solver/clktree_clk_core_0_2_38354/A``), against 3.05 ns on signoff-7's 64-leaf net.

Decision: the layout went to the sign-off command as it is (run signoff-8: hold met at every corner, setup -0.935 ns; run record Sign-off 8).
