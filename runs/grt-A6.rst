Runs grt-A5 and grt-A6: the order of the global-route repair
=============================================================

Both ran ``make grt THREADS=7`` on run grt-A4's tree database (the flow and RTL of commit 7e45472, the tree stage
at clk_core -0.044 ns with placement estimates), with only flow/grt.tcl changed.

grt-A5 ran flow/grt.tcl of commit 48b24f0: route, balance the trees, route from scratch, then
``global_route -start_incremental``, repair_design, repair_timing, legalize and ``-end_incremental``. After the
second route clk_core read -1.92 ns. repair_design buffered 384 nets (772 buffers), and repair_timing stopped at
its first timing update::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (346, 190) usage=65534 limit=3000

So incremental mode begun by the script before the repair fails whether or not the clock balance comes first.
The reference flow of the installed OpenROAD (its global_route.tcl) calls repair_design and repair_timing outside
that mode and begins it only round the legalization that follows. The cause inside the tool was not traced.

grt-A6 ran the order of the reference flow of the installed OpenROAD: each repair outside incremental mode on a
design whose every net has a route, then ``-start_incremental``, legalize and ``-end_incremental`` for the cells
that the repair added. It ran to its end in 2,041 s:

=============================================== ===========================================================
Step                                            Result
=============================================== ===========================================================
first route, clock balance, second route        overflow 20 (met3 19, met4 1), clk_core -1.92 ns; 846 s
repair_design                                   217 resized, 776 buffers on 384 nets; 1,363 s
repair_timing -setup, on global-route           -2.079 ns at 1,787 endpoints to -0.280 ns at 21 (TNS -0.8);
parasitics                                      1,176 resized, 237 buffers, 46 removed, 3 cloned
repair_timing -hold                             -0.323 ns to +0.103 ns, 42 hold buffers
legalize and incremental route                  2,606 um moved in all, 33 um at most
whole route again                               overflow 20 (met3 19, met4 1); the congestion report names one
                                                gcell on the snapshot RAM's dout1 pins
final timing on these routes                    clk_core -1.656 ns, TNS -18.0 at 134 endpoints; hold +0.091;
                                                clk_smp, clk_dec, clk_ctl, crossings met
=============================================== ===========================================================

The worst paths after the whole route run through ``u_solver`` into ``complex_im``: an ``o21ai_0`` that the
repaired routes had left on a short net drives 0.055 pF with a 2.95 ns slew after the whole reroute. These nets
are the ones that the route stage's repair on the saved global routes is there for (doc/flow.rst, Detailed
route). flow/grt.tcl keeps grt-A6's order, and flow/route.tcl takes the same order for its own repair, since it
began incremental mode before repair_timing as grt-A5 did.

The route stage's repair in that order then ran on grt-A6's database alone (flow/route.tcl of this change up to
its report of the repaired global routes, ``THREADS=7``, 458 s): repair_design resized 73 cells and put 643
buffers on 199 nets; repair_timing began at -1.864 ns at 199 endpoints, the worst a RAM read into
``u_regs/weight_word_q``, and ended at -0.332 ns; the repaired global routes read clk_core -0.332 ns, TNS -2.06
ns at 20 endpoints, hold +0.100 ns, the other clocks and the crossings met. That is 0.13 ns short of the 0.2 ns
within which the detailed route starts, and about grt-H3's -0.267 ns.

Not run here: the detailed route. The layout of the merged RTL runs the whole flow with these scripts.
