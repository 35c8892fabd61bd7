Route 5: less global-route reserve, antennas on the global routes (stopped in detailed route)
=============================================================================================

This run takes run route-4's tree database (``build/cts/5_cts.odb``, flow of commit a0c44c2) through the
global-route and route stages of commit b167e18 with ``make -o build/cts/5_cts.odb route THREADS=8``. Against run
route-4 it adds two changes, both judged so far at global route only:

- less of met2 and met4 in global-route reserve (commit 8266436: met2 0.15 and met4 0.05, from 0.25 and 0.1);
- antenna diodes on the global routes ahead of the detailed route (commit 522d0a6).

The detailed route was stopped after two passes, and the reserve went back to route-4's values (commit b194574).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core WNS (ns), endpoints
     - clk_dec WNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - first global route (328 s)
     - not timed
     - not timed
     - not timed
     - 237 (met2 99, met4 101, met1 17, met3 20)
   * - after repair and the whole reroute (grt stage, 1,784 s)
     - -1.489, 394 (TNS -110.5)
     - -0.002
     - +0.020
     - 225 (route-4: 1,966)
   * - second repair on the global routes (route stage, 206 s)
     - -0.374, 1
     - +0.013
     - +0.100
     - incremental

Antennas on the global routes (445 s): 2,272 nets broke a rule; the repair put 2,445 jumpers on 1,860 nets and
then 7,994 diodes, which left 135 nets.

Global-route overflow at ``u_est``'s south-east corner after the repair (``build/route/reports/congestion_repaired.rpt``):
the cell row under the macro's pin edge (1,193.7 to 1,200.6 um) had a horizontal capacity of 13 against 23 in the
row below it, with 18 in use at x 2,083.8 to 2,090.7 um, and global routes of ``u_combiner/_02543_``,
``est_addr1[0]`` and ``done_entry[0]`` ran through cells inside the macro, where the capacity is 0. That is where
route-4 and signoff-4 found most of their markers; commit b194574 moves the mirrored RAMs so that this row is
nearly free.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers at the pass's end (route-4)
     - Time (route-4)
     - Processor time (route-4)
   * - 0
     - 226,656 (114,396)
     - 31.6 min (16.2)
     - 4 h 04 min (2 h 05 min)
   * - 1
     - 172,108 (73,967)
     - 29.9 min (19.7)
     - 3 h 52 min (2 h 31 min)

The router had twice the markers and twice the processor time of route-4 on both passes; the sign-off run of
signoff-4 and a placement in another build ran beside them (up to 14 threads in all), which accounts
for part of the wall time but not for the processor time. At that pace the detailed route would not have ended
within the session, so it was stopped in its third pass. Which of the two changes caused the extra work was not
separated: with less reserve the global router packs more wires into met2 and met4, where the detailed router
then finds them; the 7,994 diodes and the jumpers add pins and vias as well. The reserve went back to route-4's
values, and the antenna repair on the global routes stays.

Not run
-------

The detailed route's end, the antenna rounds, the extraction, ECO, final, GDS, hand-off views and sign-off.
