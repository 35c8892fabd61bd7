ECO 1: repairs on the routed database of run route-2
====================================================

The ECO stage ran with repairs for the first time, on the routed database and SPEF of run route-2, with
``eco_repairs`` set to ``design setup hold`` (commit 82975e0 on branch eco1, one line on top of 790f2c6) and ``make -o
build/route/7_route.odb eco THREADS=4`` in a build folder of its own. The repairs work on the extracted
parasitics of each corner. The default flow keeps ``eco_repairs`` empty.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result (estimated on the route-2 SPEF)
   * - ``repair_design``
     - 786 nets repaired with 638 cells resized and 59 buffers, none left
   * - ``repair_timing -setup`` at ss_100C_1v60
     - 279 cells resized, 29 pin swaps; 4 endpoints left, the worst the ``rst_core_n`` recovery path at
       -1.504 ns (clk_core setup was -4.364 ns at 185 endpoints before)
   * - ``repair_timing -hold`` at ff_n40C_1v95
     - 207 hold buffers, worst hold +0.100 ns (-0.140 ns before)

The stage took 128 s for the repairs. 268 cells were added and 3,146 nets touched, and the wires of 2,878 of
them were removed before the incremental global route (194 s).

Reroute
-------

The detailed route of the touched nets runs over the whole database, whose 10,345 markers from run route-2 it
also tries to clear. It started from 164,201 markers and stood at 92,701 after its fifth pass, at 10 to 15
minutes a pass on 4 threads. That is slower than the first detailed route (15,379 after its fifth pass), so an
ECO on a database with thousands of markers costs more than routing again. The ECO stage is meant for the last
violations of a clean route.

The run was still routing when this record was written, so it gave no database, extraction or sign-off
figures.
