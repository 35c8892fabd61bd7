Placement 5: global-route overflow in the solver
================================================

The first clock tree and global route of Placement 4's design (``flow/cts.tcl``, ``flow/grt.tcl``,
adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to met4) finished with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            754759        355918           47.16%            12 /  3 / 13801
    met2            848946        378635           44.60%             3 / 12 / 18139
    met3            904990        319386           35.29%            11 /  1 / 9649
    met4            574894        113279           19.70%             1 /  7 / 5571
    Total          3083589       1167218           37.85%            27 / 23 / 47160

Of the 11,560 congested tiles of its report, 11,447 list a solver net, all between x = 1500 and
2750 um and y = 0 and 750 um, the south-east corner that the solver fills. Usage over the whole
core is 38%, so the overflow comes from the solver's operand crossbars and not from the core's size.
The detailed router of that run stood at 352,610 violations at 40% of its first pass.

Each variant below was placed with ``make place THREADS=4`` in a scratch tree and routed globally
with the clock nets left out (the tree replaces them), to compare placements rather than trees.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow at 0.45 / 0.35 / 0.1 / 0.1
     - Overflow at 0.3 / 0.25 / 0.1 / 0.1
     - Placed clk_core WNS (ns)
   * - density 0.5, solver cells padded one site a side
     - 40,327
     - 
     - -0.09
   * - density 0.4, two sites
     - 43,128
     - 
     - -0.10
   * - density 0.5, one site, routability-driven
     - 10,267
     - 1,599
     - -0.07
   * - density 0.5, two sites, routability-driven
     - 10,542
     - 1,525
     - -0.09

Spreading the solver more at a uniform density did not help, while routability-driven placement
(which inflates cells where its congestion estimate is high, 1.97 at its first pass and 1.24 at its
third) cut the overflow by three quarters. The flow now places routability-driven with one site of
padding on the solver's cells. The lighter met1 and met2 adjustments are a setting of the route stage.

Not settled: every variant reads 3.6 to 4.2 ns worse clk_core slack with global-route parasitics than
with placement estimates, before any clock tree.
