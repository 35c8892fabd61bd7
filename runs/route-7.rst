Route 6 and route 7: the present flow to global route, and what slows the detailed router
==========================================================================================

Run route-6 builds the flow of commit 8cad65f (the RAM pin-edge alignment of b194574, route-4's global-route
reserve and the clock leaves cut by halving) in the project's own build folder with ``make grt THREADS=8``, from
route-4's synthesis. Its placement is the one of run place-8, instance for instance, and its tree and global
route give the figures of run cts-4:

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
     - about 2,100
   * - tree stage
     - -0.017, 1
     - +0.071
     - n/a
     - 1,475
   * - global route, after repair and the whole reroute
     - -1.125, 151 (TNS -44.8)
     - -0.007, 1
     - 3,951
     - 2,546

Its route stage has not run. ``build/route/6_grt.odb`` of this run is where the next detailed route starts.

Run route-7 took the global routes of run cts-4 (the same flow, at ``THREADS=6``) into the route stage of the
flow at commit 3373422 with ``make -o build/route/6_grt.odb route THREADS=6``. The second repair on the global
routes (240 s) left clk_core at -0.198 ns on 5 endpoints and hold at +0.101 ns. The antenna repair on the global
routes (447 s) put 2,563 jumpers on 1,956 nets and 9,031 diodes, and took the antenna nets from 2,569 to 166.
The first router pass then ended at 239,336 markers in 36 minutes (3 h 35 min of processor time), like route-5's
226,656 and twice route-4's 114,396, so the run was stopped.

What doubles the router's work
------------------------------

Runs route-5 and route-7 share the antenna repair on the global routes (commit 522d0a6) and nothing else that
route-4 lacks: route-5 had route-4's placement and less reserve, route-7 a new placement and route-4's reserve.
To separate the repair from the rest, the route stage was run again on route-7's global routes (cts-4's
``6_grt.odb``) with scratch copies of ``flow/route.tcl`` that change only the antenna step and stop after the
router's first pass; none of them is part of the flow. Markers are those the router counts at 30% of its first
pass, the first point it reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Antenna step on the global routes
     - Antenna nets after it
     - Markers at 30% of the first pass
   * - route-4 (own placement, no such step)
     - none
     - n/a
     - 28,033
   * - route-7
     - jumpers and diodes (2,563 jumpers, 9,031 diodes)
     - 166
     - 57,395
   * - variant without the step
     - none
     - 2,569
     - 30,357
   * - variant with jumpers only
     - 2,563 jumpers
     - 1,760
     - 33,163
   * - variant with diodes only
     - 11,367 diodes
     - 310
     - 61,783
   * - variant with a ratio margin of 0 (flow: 30), ``THREADS=8``
     - 1,202 jumpers, 5,191 diodes
     - 180
     - 53,285

The diodes double the router's work; the jumpers do not, but alone they leave 1,760 of the 2,569 nets broken.
The 9,031 to 11,367 diodes (3.5 to 4.4 a net, with the flow's ``antenna_ratio_margin`` of 30) are legalized
among the placed cells, and the router meets them as new pins in the solver's crowded rows. The variant without
the step reached 50% of its first pass at 30,357 markers in 11.5 minutes; each variant was stopped once it had
passed the 30% mark. A ratio margin of 0 leaves nearly as few antenna nets (180) with
fewer than half the jumpers and diodes, but the router still meets 53,285 markers at the 30% mark: the count of
diodes is not the whole cause. Whether it is the diodes' pins or the cells that legalization moves to make room
for them was not traced. The flow keeps the antenna step as it is until a strategy that costs the router less is
measured on these global routes against the same 30% mark.
