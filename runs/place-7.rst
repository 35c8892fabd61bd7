Placement 7: every fix together, and unit regions for global placement
======================================================================

This build takes the frozen RTL through the synthesis of run record RTL check 1 (flop arrays and duplicate
registers kept under their RTL names), the closed SRAM supply slots, the buffer trees and partial blockages of
Placement 6, the hand-built trees of Clock tree 3 and the constraints that count port budgets from the clock pin.
Each try ran in a build folder of its own with ``make grt THREADS=4`` and is judged at the first global route.

Global placement moves with the synthesis
-----------------------------------------

With the new synthesis the placer no longer put the covariance along the south edge and the solver in the east
half, as it had in run route-1. The covariance went into the RAM channel and north-east of ``u_est``, and the
solver spread along the whole south edge, under the snapshot RAMs too. The partial blockages of Placement 6,
which are tied to the old solver position, then made it worse. Placement regions for the two units, used by
global placement alone, put them back:

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - Placed clk_core WNS (ns), endpoints
     - First global route overflow
   * - new synthesis, trees, hand-built clock trees (3353d54)
     - -0.191, 10
     - 26,245
   * - and closed slots, partial blockages, pin-based budgets (1fda276)
     - not kept
     - 40,381
   * - and regions, solver in x 2,110 to 3,160 and y 10 to 900 um, covariance under the RAM rows (aa3e39f)
     - -0.177, 6
     - 25,166, all inside the solver's region
   * - solver region up to y = 1,450 um (02f14f6)
     - -0.115, 9
     - 2,667 (427 of it over ``u_wgt``)

Route 1 read 2,156 at its first global route, and the old synthesis with the partial blockages 434
(Placement 6). The 900 um region packed the solver at the placer's density into a block whose centre
overflowed everywhere. With 1,450 um the solver spreads as it did in route-1, and what overflows is mostly
vertical, in the middle of the solver's region (x 2,200 to 2,800 um, y 400 to 1,000 um).

Two tries failed in the detailed placer. A region that reached outside the core crashed it (signal 11), so each
box is now clipped to the core and snapped to sites and rows. With the regions kept, 669 other cells that global
placement had left inside them, repair buffers among them, could not be legalized (DPL-0036), so the regions
are removed after global placement.

After the tree
--------------

The tree stage of the last try reads -2.581 ns on clk_core at six endpoints. Five are the ``scan_out`` ports
(-1.60 to -2.58 ns), whose functional-mode budget of 5.6 ns from the clock pin cannot hold a clk_core insertion near 5 ns
(``u_llr_out/u_fifo/memory_q[6][17]_reg`` to ``scan_out[3]``). clk_dec meets its LLR port budget by 3 ps.
The sixth is an internal endpoint at about -0.07 ns (the stage's TNS of -9.672 ns less the five ports), and
hold is +0.101 ns.

Global route
------------

The stage repaired on global-route parasitics and routed again (1,448 s on 4 threads):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing
     - Hold WNS (ns), failing
   * - clk_core
     - -4.787
     - -65.851
     - 204
     - -0.655, 72
   * - clk_smp
     - +0.601
     - 0
     - 0
     - +0.166
   * - clk_dec
     - -0.120
     - -1.260
     - 24
     - +0.186

Overflow after the repair is 2,389. The worst setup path ends at ``scan_out[1]``, whose launch clock arrives at
7.29 ns at ss_100C_1v60. The worst hold path runs inside the covariance from a flop clocked at 2.10 ns to one
clocked at 3.36 ns at ff_n40C_1v95, so the hand-built trees, balanced on placement estimates to 0.52 ns of skew
at ss_100C_1v60, spread by over 1.2 ns once their long trunk nets carry global-route parasitics. clk_dec misses
by 0.12 ns on the LLR outputs (``llr_data[6]``, clock at 2.74 ns), whose 8.67 ns budget now counts the clk_dec
insertion. The build was not detail-routed.
