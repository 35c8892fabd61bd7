Placement 4: RTL path fixes in the solver, covariance and combiner
==================================================================

``make place THREADS=8`` at commit b3c76cb, with the flow of Placement 3 and the RTL fixes of the
worst path groups that Placement 3 left:

- solver: the start decision, program ROM and lane saturation off the long paths, a third stage in
  the weight format, a balanced operand read and shifted-row slice products (no cycle added, done
  still at 76 cycles);
- covariance: its own copy of NOISE, one cycle ahead for each latched field group, running sums
  added in the lane stage (no cycle added on the latency path);
- combiner and register block: products in carry-save form, weight rounding in its own cycle, slot
  and start decisions off the wide load enables, each RAM read bus registered before the answer
  select (one more core cycle on a firmware RAM read, not on the latency path).

The top-level bench passed bit-exact on the merged RTL (18 of 18, bench_group_rate_kgps 713.2) and
the solver unit bench passed at N = 2, 3 and 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3 (02c3c47)
     - Placement 4 (b3c76cb)
   * - cells at synthesis
     - 149,961
     - 137,329
   * - cell area at synthesis / with scan flops (um2)
     - 1,154,552 / 1,311,315
     - 1,121,840 / 1,286,061
   * - core / die (um)
     - 
     - 3160.66 x 2108.00 / 3192.86 x 2129.76
   * - clk_core WNS / TNS (ns)
     - -0.78 / -375
     - -0.05 / -0.20
   * - failing clk_core endpoints
     - 1,281
     - 7, all ``u_solver/complex_im``
   * - clk_smp / clk_dec / clk_ctl WNS (ns)
     - +5.76 / +1.73 / +17.66
     - +5.75 / +1.22 / +17.61
   * - recovery / crossings WNS (ns)
     - +6.73 / +2.27
     - +6.19 / +4.23
   * - cells resized / buffers added by repair_timing
     - 936 / 96
     - 327 / 77

The worst path runs from ``u_solver/g_lane[0].u_lane/accumulator_im[1]_reg`` to
``u_solver/complex_im[1][95]_reg`` (-0.05 ns). The bar at placement (-0.57 ns, about 5% of the
period) is met. Stage times: global placement 52 s, repair_design 408 s, repair_timing 74 s,
detailed placement 5 s.
