Run grt-N1: rows in the north band, for the register port's RAM reads (study, to global route)
==============================================================================================

The register port reads and writes the north RAMs through port 0, whose pins face the channel north of the RAMs
because the floorplan mirrors them so that port 1, which the datapath reads, faces the logic. The floorplan blocks
the whole band north of the logic rectangle: the channel over the RAMs and the 321 um gaps between them hold no
rows. In run signoff-10 the ``u_est`` read into ``u_regs/estimate_word_q[19]`` missed setup by 0.803 ns, and the
RAMs' ``dout0`` pins carried up to 237.7 fF against their 27.56 fF limit, since every repeater of those nets stands
south of the RAMs.

This study removes the blockage over the north band and keeps those over the column's channels
(``runs/grt-N1-floorplan.patch``, applied to ``flow/floorplan.tcl`` of commit 0bd5507). ``make grt THREADS=6`` ran
from the synthesized netlist of run signoff-9 in a build folder of its own, beside run signoff-10's sign-off run.
The comparison is run signoff-9 (``THREADS=8``, so the two differ in thread count as well).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - grt-N1
   * - rows cut by the floorplan's blockages
     - 647 rows clipped
     - 38 rows clipped
   * - place: clk_core WNS, TNS, failing
     - -0.187, -5.07, 69
     - -0.171, -1.64, 23
   * - cts: clk_core WNS, TNS, failing; hold
     - -0.008, -0.02, 4; +0.098
     - -0.019, -0.04, 5; +0.099
   * - grt: overflow, first route and final
     - 18, 52
     - 54, 66
   * - grt: clk_core WNS, TNS, failing; hold
     - -1.091, -21.2, 134; +0.088
     - -1.109, -15.8, 106; +0.084
   * - grt: clk_dec WNS
     - +0.014
     - -0.099 at 9 endpoints
   * - RAM reads into ``u_regs`` among the failing paths
     - yes (``estimate_word_q``)
     - no
   * - RAM ``dout0`` pins over the load limit
     - yes (up to 0.20 pF)
     - none

With rows in the band, the register port's RAM reads leave the failing paths and no ``dout0`` pin is over its load
limit at global route. Every failing clk_core path is now in ``u_solver``, and every gcell over capacity (12 in the
congestion report) lies in ``u_solver`` as in signoff-9. The overflow rises from 52 to 66. The placer also put the
clk_core gate in the band, and the clock-tree stage moved it back to the centre of its sinks.

Decision: the change goes into the next layout of the present RTL, with the floorplan check's logic rectangle
widened to match. It was not put into this session's flow, because the layout of run signoff-10 had already been
routed on the present floorplan.
