Route 9: the whole flow from an empty build folder at fourteen threads
======================================================================

Run route-9 is ``make signoff THREADS=14`` in an empty build folder on a new machine, with the scripts of commit
b84117e for every stage up to routing (commit 918bccc changes only the ECO stage's setup repair, and both give the
same stamps up to ``build/route``). It asked whether the Makefile rebuilds the layout from committed files alone,
and how long the chain takes at fourteen threads. The run was the only load on the machine's fifteen cores.

Stages
------

Figures from the stage logs of this run (``build/*/*.log``); timing is the flow's own report, over all corners,
setup at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - clk_core setup WNS (ns), TNS (ns), endpoints
     - Hold WNS (ns)
     - Other
   * - placement
     - 1,390 (``repair_design`` 1,150 of it)
     - -0.036, -0.159, 8 (global-route estimate)
     - not timed (ideal clocks)
     - design area 3,261,855 um2, 49% utilization
   * - clock tree
     - 793
     - -0.017, -0.017, 1
     - +0.071
     - 3,321,818 um2, 50%
   * - global route
     - 1,609
     - -3.667, -166.216, 478 (after repair and reroute)
     - -0.221
     - overflow 3,967 (met1 63, met2 2,613, met3 105, met4 1,186); 13,831,802 um of wire
   * - route
     - 5,149
     - -1.667, -151.311, 478 (extracted)
     - -0.114 (ff_n40C_1v95), -0.380 at ss_100C_1v60 on a scan input
     - 337 router markers; 1,900 antenna nets

The route stage first repaired timing on the global routes (clk_core -0.265 ns at 31 endpoints, hold +0.083 ns)
and put jumpers on the antenna nets of the global routes (2,589 to 1,723). The detailed route took 4,950 s
(1 h 16 min at fourteen threads; route-8 took 9,412 s at eight) through thirteen passes:

155,456 97,136 91,166 26,185 10,895 6,994 4,960 3,965 3,166 2,523 1,000 532 337

Route-8, at eight threads and from route-6's global routes, ended its passes at 493 markers with setup -1.421 ns
(TNS -110.7) and 1,870 antenna nets. Route-9's stages before routing come from commit b84117e, whose global-route
and route stages free the test ports for ``repair_design``; the two runs differ in that and in the thread count,
so the figures are not a comparison of settings.

The route stage's setup report (``build/route/reports/max_clk_core.txt``, its five worst paths) starts every path
at a ``u_solver/accumulate_init_code`` register and ends at ``init_re`` or ``init_im`` registers of the solver. On
the worst one the register's net goes through a ``clkbuf_4`` that drives 0.328 pF with a 1.50 ns slew and a
``buf_8`` that drives 0.533 pF, so the miss is the load of that control code's fan-out across the solver::

    10    0.328    1.496    1.624   12.941 ^ u_solver/_32005_/X (sky130_fd_sc_hd__clkbuf_4)
     7    0.533    1.299    1.405   14.346 ^ u_solver/_32122_/X (sky130_fd_sc_hd__buf_8)
                                    -1.667   slack (VIOLATED)

The ECO stage
-------------

The first attempt of the ECO stage (run eco-9, commit 918bccc, so without gate cloning) extracted the three corners
(151 s) and made its edits in 321 s:

- 1,900 antenna nets on the detailed routes, diodes in 161 s;
- ``repair_design``: the timer's counts of slew and capacitance violations over all corners 1,737 and 312 before,
  290 and 53 after;
- setup at ss_100C_1v60 -1.667 ns at 478 endpoints to -0.414 ns at 4 (TNS -0.724);
- hold from -0.380 ns (ss_100C_1v60), -0.184 ns (tt_025C_1v80) and -0.114 ns (ff_n40C_1v95) to +0.115, +0.103
  and +0.100 ns;
- 9,852 cells added, 4,996 nets touched, 1,859 wires removed.

After ``write_db`` had saved the edited database, and ``edit.def`` ended with ``END DESIGN``, OpenROAD stopped with
signal 11 (its stack trace names ``grt::GlobalRouter::endIncremental`` and
``odb::dbBlockCallBackObj::removeOwner``). The Makefile now goes on after that step's error only when the step's
last line (``eco: edits written``) is in the log, the DEF ends with ``END DESIGN`` and the database exists; the
guard was tried on this log (passes) and on the route stage's log (fails). The second attempt started from the
extraction at 14:19 and did not crash. Its edit was close to the first but not the same at the same thread count:
setup -0.402 ns at 4 endpoints (TNS -0.712), hold +0.115, +0.103 and +0.100 ns, 9,854 cells added, 4,991 nets
touched, 1,851 wires removed (335 s); the repair steps are thus not exactly repeatable here, and the crash was seen
once in two attempts. The held route lists 15,683 nets (10,688 of them unwired because their li1 or met1 lies on
one of 10,429 new, resized or moved cells); 139,192 nets are held.

Layout
------

.. image:: ../doc/images/route-9.png
   :width: 480

Route-9's detailed routes (``build/route/7_route.odb``; cells only, wires hidden), written by ``flow/image.tcl``
with ``IMAGE_DB=build/route/7_route.odb`` outside the Makefile. The units sit where signoff-6's picture has them:
the solver (magenta) fills the south-east quarter, the covariance (cyan) the south edge.

Run eco-9: the ECO of route-9
-----------------------------

The second attempt ran to the end (``build/eco/eco.log`` and the make log of this run). The held route of the
15,683 nets took 3,979 s at fourteen threads and left 3,808 markers (passes 105,696 55,932 52,578 23,441 15,465
11,812 9,885 8,708 7,694 6,626 4,661 ...). After the load 309 nets broke an antenna rule. The router's passes over
the whole database took the markers from 1,812 (incremental pass) to 1,291 1,190 1,086 1,030 959 920 907 853 726
642 584 (1,823 s). The stage took 2,067 s after the held route. On each corner's extraction of the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9 (before the ECO)
     - eco-9
   * - Router markers
     - 337
     - 584
   * - Antenna nets
     - 1,900
     - 314
   * - clk_core setup, ss_100C_1v60
     - -1.667 ns, 478 endpoints, TNS -151.3
     - -5.506 ns, 144 endpoints, TNS -105.0
   * - Hold
     - -0.114 ns
     - +0.081 ns (met at every corner)

The worst path (``build/eco/reports/max_clk_core.txt``) starts at ``u_solver/accumulate_init_code[0][0]_reg`` as
before the ECO, and now runs through two buffers that the setup repair put in to split loads, both of the
smallest size, which drive routed loads with slews of 4.4 and 5.6 ns::

     6    0.359    0.537    0.545   13.741 ^ u_solver/wire2610/X (sky130_fd_sc_hd__buf_16)
     4    0.243    4.418    3.507   17.248 ^ split16201/X (sky130_fd_sc_hd__clkbuf_1)
     8    0.309    5.591    4.876   22.124 ^ split16199/X (sky130_fd_sc_hd__buf_1)
                   0.568    0.004   25.452 ^ u_solver/init_im[25]_reg/D (sky130_fd_sc_hd__sdfxtp_2)

Six of the report's paths pass a ``split`` buffer. Eco-7's worst path had the same form (a ``clkbuf_2`` split
buffer at 0.803 pF). The likely cause, not yet tested: the nets that the repair creates have no wire in the
routed parasitics that the edit step times on, so the repair sizes their drivers for pin loads alone, and the
reroute then adds the wire. Gate cloning off (commit 918bccc) trades eco-3's far clones for such buffers; route-9
and route-8 differ in their routes, so eco-9 against eco-3 (-2.765 ns) is no test of that setting alone. Next
step: estimate parasitics on the new nets from their placement before the setup repair, or keep ``buf_1`` and
``clkbuf_1`` out of the ECO's repair, and judge it by the setup after the reroute.

The make run went on into the final stage (21 s: 154,529 core cells, 9,563 diodes) and the GDS and hand-off
views; its sign-off run had not ended when this record was written.
