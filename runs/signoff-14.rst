Run signoff-14: the layout of every RTL repair
==============================================

Commit b70302b: the 18-bit solver with its scan unit of 49ee8c2 and its diagonal load of 196634e, the derotator's
14-bit UW products (da732d7), the lanes' carry-save products with full-adder cells (b70302b), and the sample-time
wrap, group slot and crossing mends of 420ff03. The flow settings are those of signoff-13b (placement density
0.40, routability target 1.40, the floorplan at 46%). The synthesized netlist of the later head (a676b64, whose
``flow/synth.tcl`` only gained the unused ``SYNTH_PARAMS``) is byte for byte the same. A checkout of b70302b ran
``make grt THREADS=8`` from an empty build folder, then ``make route THREADS=8 ROUTE_THREADS=14``. Figures come
from ``build/place/place.log``, ``build/cts/cts.log`` and ``build/route/grt.log``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13b (RTL 80996a5)
     - signoff-14
   * - synthesis: cells in all; logic cells
     - 135,013; 129,060
     - 122,446; 116,600 (run synth-4)
   * - placement: design area and utilization after repair
     - not recorded
     - 3,254,480 um2, 49%
   * - repair_design at placement: buffers
     - 10,453 in 8,620 nets
     - 7,078 in 6,705 nets
   * - placement: clk_core WNS, TNS, failing (ss_100C_1v60)
     - -0.502, -12.0, not recorded
     - -0.296, -11.25, 136 (before repair -3.927 at 1,497, worst ``u_correlator/metric``)
   * - global route of the placed database (no timing, six threads): overflow, usage
     - 20, not recorded (place-13g)
     - 2, 40.0%
   * - tree stage: clk_core WNS, TNS, failing; clk_dec; hold
     - -0.107, -0.23, 3; +0.029; +0.099
     - -0.088, -0.52, 17; +0.009; +0.099 (at ff_n40C_1v95 with 0.1 ns margin)
   * - clk_core latest sink after the tree's padding
     - 4.565 ns (signoff-13)
     - 4.399 ns
   * - global route: usage; overflow after the first route, at the end of the stage
     - 44.8%; 85, 55
     - 41.1%; 34, 59 (six gcells one track over in the congestion report, four in ``u_solver`` at x = 2,346 to
       2,422 um)
   * - wire after the first global route
     - 14.4 m
     - 13.2 m
   * - global-route stage's repair: clk_core before, after (estimated on the routes it repairs)
     - -2.892 at 2,789; not recorded
     - -1.954 at 2,640 (worst ``u_derotate/entry``); -0.630, TNS -100.8 at 634 (worst a lane's
       ``partial_sum``)
   * - end of the global-route stage, on the routes after repair: clk_core WNS, TNS, failing; clk_dec; hold
     - -1.315, -187.8, 563; -0.100 at 4; +0.097
     - -1.956, -172.5, 775; -0.171 at 7; +0.100
   * - stage times: placement, tree, global route (s)
     - 2,021 (signoff-13), 1,122, 3,979
     - 1,525, 1,230, 4,603

Placement picture: doc/images/signoff-14-place.png.

At the end of the global-route stage the worst paths run from a lane's accumulator through its saturation and
shift into the register file's write multiplexer (``u_solver/complex_re``), where the last gate, an ``a21oi_1``,
drives 0.097 pF with a 3.13 ns slew; the global route after the repair lengthened that net. The launch clock is
0.41 ns later than the capture clock on that path. The route stage repairs again on the final global routes.

Route stage
-----------

``make route THREADS=8 ROUTE_THREADS=14``, started 00:09 UTC. Figures from ``build/route/route.log``.

.. list-table::
   :header-rows: 1

   * - Step
     - signoff-13b
     - signoff-14
   * - repair on the final global routes: clk_core WNS, TNS, failing; clk_dec; hold
     - -0.423, -12.6, 81; +0.018; +0.100
     - -0.598, -19.5, 67 (worst ``u_correlator/metric[1][7]``); +0.309; +0.100 (1,727 s)
   * - antenna nets on the global routes, before and after repair
     - 2,498, 1
     - 2,261, 5
   * - detailed route, router markers after passes 0 to 9 (signoff-10 for comparison: 160,324 106,923 100,979
       31,060 13,431 7,533 5,877 4,443 3,251 2,355)
     - 247,130 194,119 184,624 after passes 0 to 2, then not known
     - 185,626 135,465 126,858 57,203 40,849 35,370 31,937 29,147 25,255 20,911 (passes from 6 to 22 minutes)

The router's report after pass 4 (``build/route/reports/drc.rpt-4.rpt``, 17,899 markers: met1 shorts 7,210, met1
spacing 4,805, met2 spacing 2,362, met2 shorts 2,105) puts 15,290 of them in the 600 by 600 um square at x = 2,000
to 2,600 um, y = 400 to 1,000 um, and 32,759 of its 34,333 net references are ``u_solver`` nets; only 149 name a
lane net. The markers therefore lie on the solver's nets outside the lanes, whose register file and its read
and write multiplexers make up most of that logic (as signoff-13 found for its overflow), and hardly on the
lanes' full-adder trees; which nets they are has not been read further. Whether the passes from 10 to 12 clean it is not known at the commit
of this record: the route converges far more slowly than signoff-10's, and with 20,911 markers after pass 9 it is
not expected to end clean. No ECO, final views or sign-off run exist for this layout.
