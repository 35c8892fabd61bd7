Run signoff-12: the present flow with the routability target at 1.30 (stopped in the detailed route)
===================================================================================================

The whole flow of commit f088236 from the synthesized netlist of run signoff-11 (the same RTL and synthesis),
``make grt THREADS=8`` then ``make route THREADS=8 ROUTE_THREADS=14``, in a build folder of its own. Figures from
``build/place/place.log``, ``build/cts/cts.log``, ``build/route/grt.log`` and ``build/route/route.log``; run
signoff-11 (target 1.35, six threads) is the comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-12
   * - routability rounds; weighted congestion of the last
     - 3; 1.343
     - 8; 1.255
   * - placement: clk_core WNS, TNS, failing
     - -0.394, -5.23, 54
     - -0.367, -3.72, 38 (as place-11b)
   * - tree stage: clk_core WNS, TNS, failing; hold
     - -0.322, -1.36, 11; +0.099
     - -0.029, -0.10, 7; +0.097
   * - global route: share of capacity used; overflow after the first route, at the end of the stage
     - 32.9%; 29, 37
     - 39.2%; 50, 55
   * - global-route stage: clk_core WNS, TNS, failing; hold
     - -1.052, -21.1, 144; +0.095
     - -0.892, -22.2, 152; +0.085
   * - route stage's repair on the final global routes: clk_core WNS, TNS, failing; hold
     - -0.025, -0.08, 10; +0.100
     - -0.352, -6.16, 53; +0.101
   * - antenna nets on the global routes, before and after repair
     - 1,528, 4
     - 2,281, 5
   * - stage times: tree, global route (s)
     - 843, 1,960
     - 1,432, 2,770

The eight routability rounds spread the placement: the global routes use a fifth more of the routing capacity,
and setup on the final global routes is 0.33 ns worse than signoff-11's.

Detailed route: the first start (14 threads, 10:31 UTC on 2026-12-25) ended with the machine in pass 0. The second
start from ``build/route/6_grt.odb`` (``ROUTE_THREADS=10``, 11:20 UTC) ended pass 0 with 149,194 markers
(signoff-10 160,324, signoff-11 163,525) and was stopped in pass 1 at 11:41 UTC, to free its threads for the
layout of the solver with 18-bit registers (run signoff-13), whose netlist replaces this one. Whether the target
of 1.30 lets the detailed route converge was not learnt from this run.
