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
