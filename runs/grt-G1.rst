Run grt-G1: the global-route stage with its congestion reports named
====================================================================

``make grt THREADS=8`` on a copy of run signoff-9's build up to the clock-tree stage, with ``flow/grt.tcl`` of
commit 48e43a4, which names a congestion report in the global route after the clock balancing
(``build/route/reports/congestion_balanced.rpt``) and in each ``-end_incremental`` call
(``congestion_incremental_grt.rpt``). Signoff-9's stage, without those names, wrote the report of one of these
calls to a file named ``clock_balance_at_global_route`` in the checkout's root.

The stage took 2,068 s and wrote no file in the checkout's root. ``congestion_balanced.rpt`` was written; no
``-end_incremental`` call wrote its report, as the route stage's calls wrote none in run signoff-10. Every slack
line of the stage report and the final congestion report's totals equal signoff-9's (clk_core -1.091 ns, TNS
-21.223 at 134 endpoints, hold +0.088 ns; overflow 52), so the change moves no result.
