Place 8: the mirrored RAMs' pin edge on the global-route grid, judged at global route
=====================================================================================

This run builds the floorplan change of commit b194574 (the pin edge of every mirrored RAM 0.8 to 1.5 um below
a multiple of 6.9 um) from the synthesis of run route-4 up to global route, in a build folder of its own at
``THREADS=6`` (``make grt THREADS=6``; another build held 8 threads at the time). Its global-route stage ran with
route-4's reserve (met2 0.25, met4 0.1). It was not routed further.

Floorplan: ``u_est`` at (1,612.30, 1,199.67) um, its pin edge 0.93 um below the line (route-4: 3.93 um above one,
2.04 um lower); ``u_snap0`` and ``u_snap1`` 0.68 um higher, ``u_plan`` 2.04 um higher. ``make check-floorplan``
passes on the placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS (ns), endpoints
     - Hold WNS (ns)
     - Overflow
     - Time (s)
   * - placement
     - -0.036, 8
     - not timed
     - n/a
     - 2,070 (``repair_design`` 1,638)
   * - tree stage, placement estimates
     - +0.023
     - +0.099
     - n/a
     - 918
   * - global route, first
     - not timed
     - not timed
     - 4,295 (route-4: 2,040)
     - 517
   * - global route, after repair and the whole reroute
     - -2.853, 648 (TNS -226.5)
     - -0.722, 226
     - 3,897 (route-4: 1,966)
     - 3,165

Overflow after the repair, from ``build/route/reports/congestion_repaired.rpt`` of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - At ``u_est``'s south-east corner (x 2,040 to 2,120, y 1,170 to 1,230 um)
     - Of that in cells inside the macro (capacity 0)
     - In the solver (x 2,000 to 3,200, y 0 to 1,100 um)
   * - route-4
     - 1,864
     - 86
     - 49
     - 1,684
   * - route-5 (less reserve)
     - 161
     - 33
     - 21
     - 88
   * - place-8
     - 3,812
     - 13
     - 0
     - 3,476

At ``u_est``'s corner the change does what it was meant to: no global route runs through the macro, and the
corner's overflow fell from 86 to 13. The solver's overflow doubled against route-4 and is almost all north-south
in x 2,000 to 3,000 and y 500 to 1,000 um, where cells cover only 13 to 30% of each 100 um tile. The run differs
from route-4 in its thread count as well as in the floorplan. Run route-6 then placed the same flow at
``THREADS=8``: every instance has the same master and place as here (one MD5 over the sorted name, location and
master of all 210,348 instances, equal for both databases), so the thread count does not change the placement
and the 2 um move of the mirrored RAMs is what changed it. Per 100 um tile of the global-route databases (cells with the tree and
repair buffers), the solver's cells left the area east of ``u_wgt`` (x 2,200 to 2,400, y 600 to 1,000 um: 15 to
46% of the area covered in route-4, 9 to 26% in cts-4, which shares this placement) and crowded its north-east
part (x 2,800 to 3,000, y 1,100 to 1,500 um: 22 to 42% in route-4, 39 to 52% in cts-4); why global placement went
that way was not traced.

``make clock-report`` on the tree database (placement estimates): clk_core 5.03 to 5.77 ns at ss_100C_1v60 with
0.735 ns of skew, 2.75 to 3.19 ns with 0.44 ns at tt_025C_1v80 and 0.24 ns at ff_n40C_1v95; clk_smp 2.26 ns and
clk_dec 2.58 ns at ss with 0.27 and 0.39 ns of skew. At tt_025C_1v80 4,847 of 20,706 clock pins see more than
150 ps of slew on placement estimates (worst 0.350 ns at ``u_solver/complex_im[1][78]_reg/CLK``), measured with a
script that loads the tt corner alone and reads each ``CLK`` pin's slew.
