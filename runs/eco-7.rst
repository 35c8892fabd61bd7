ECO 7: a second repair round on the cleaned ECO database
========================================================

After run eco-3's ECO, sign-off read setup at ss_100C_1v60 at -2.765 ns on 118 endpoints, and 1,038 pins over the
slew limit and 107 over the capacitance limit there (run signoff-6). Run eco-7 asked whether a second round of the
ECO stage's timing repairs, on the extracted parasitics of the cleaned database, takes those down once its own
changes are routed. It ran the five ECO steps of commit b84117e (7 threads) with signoff-6's ECO database
(eco-3's ``8_eco.odb``) in place of the routed database, ``eco_repairs`` set to design, setup and hold, and
``repair_timing -setup`` with ``-skip_gate_cloning``, in a build folder of its own.

The edit
--------

The repairs reached what they aimed at on the cleaned database's parasitics (the timer's counts over all
corners; setup at ss_100C_1v60, hold at every corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the repairs
   * - Slew and capacitance violations
     - 1,038 and 107
     - 515 and 62 (60 cells resized, 20 buffers in 186 nets)
   * - clk_core setup
     - -2.765 ns, 118 endpoints, TNS -27.8
     - -0.951 ns, 8 endpoints, TNS -1.7 (143 cells resized, 2 buffers to split loads, 65 pin swaps)
   * - Hold
     - +0.076 ns (ff_n40C_1v95)
     - +0.100 ns (28 buffers)

The edit added 50 cells and touched 748 nets (311 s). The held route listed 1,410 nets, 638 of them because their
li1 or met1 lay on one of 227 changed cells.

Routing it
----------

The held route's thirteen passes took the markers 19,344 10,590 10,038 5,615 4,328 3,819 3,416 3,112 2,876 2,730
2,424 2,302 2,170 (904 s). After the load the router's passes over the whole database counted 1,866 markers at
the incremental pass and took them to 1,628 1,533 1,503 1,432 1,380 1,319 1,273 1,025 929 891 861 (2,592 s). On
each corner's extraction of that database:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3 (one round, run signoff-6's database)
     - eco-7 (second round)
   * - Router markers
     - 790
     - 861
   * - Antenna nets
     - 278
     - 290
   * - clk_core setup, ss_100C_1v60
     - -2.765 ns, 118 endpoints, TNS -27.8
     - -4.178 ns, 118 endpoints, TNS -30.1
   * - Hold, ff_n40C_1v95
     - +0.076 ns
     - +0.099 ns

The worst path after the round runs through a buffer that the setup repair put in to split loads (``split``, a
``clkbuf_2``), which drives 0.803 pF with a 6.56 ns slew::

     7    0.117    0.199    0.477   16.445 ^ u_solver/_35365_/X (sky130_fd_sc_hd__buf_16)
     5    0.803    6.561    4.280   20.725 ^ split/X (sky130_fd_sc_hd__clkbuf_2)
     1    0.024    1.138    2.312   23.038 v u_solver/_35923_/Y (sky130_fd_sc_hd__o22ai_1)
    ...
                                    -4.178   slack (VIOLATED)

Its net reaches four loads near the buffer (x 2,497 to 2,615 um, y 196 to 275 um) and ``clone16043/A`` at y 1,074
um, 880 um north. ``clone16043`` is a clone that eco-3's setup repair made (with gate cloning on), so its input net
runs the height of the solver. The second round hung that branch on a weak buffer, and after the held route the
net carries 0.803 pF, several times what its 880 um span needs (the route itself was not traced). A second round
thus does not pay on this database, and the stage keeps one round. Run eco-8 tries the first round without gate
cloning.

Run eco-8: one round without gate cloning
-----------------------------------------

Run eco-8 ran ``make -o build/route/7_route.odb eco THREADS=7`` (the committed stage's recipe end to end) on
route-8's routes with commit b84117e's scripts and ``-skip_gate_cloning`` added to the setup repair, in a build
folder of its own. On route-8's parasitics the repairs read as eco-3's did: setup -1.421 ns at 342 endpoints to
-0.388 ns at 14 (eco-3, with cloning: -0.397 ns at 10), with 31 buffers to split loads in place of clones, 349 cells
upsized and 60 pin swaps; ``repair_design`` found 361 slew and 122 capacitance violations (the timer's counts over
all corners 1,898 and 315 before, 400 and 52 after); 154 hold buffers took hold to +0.100 ns or more at every
corner; 9,317 diodes. The held route listed 15,227 nets and ended at 4,242 markers after thirteen passes
(96,644 55,605 52,459 23,751 15,408 11,752 10,024 8,912 8,017 6,946 5,307 4,438 4,242; 6,134 s on 7 threads). After
the load, 292 nets broke an antenna rule. The first attempt of step 5 stopped with DRT-1231 at
``u_scheduler/since_seen[8]_reg/RESET_B``, as in eco-3, and the script freed that pin's net and ran the step again.

The machine that held run eco-8 was replaced during the second attempt of step 5. The router's passes had taken
the markers from 2,061 (incremental pass) to 1,456 1,357 1,264 1,163 1,143 1,125 when the run stopped; its database,
extraction and reports went with the machine, so eco-8 gives no figure after the reroute.

What eco-8 and eco-7 show together: without gate cloning the repairs reach the same setup after the edit, the held
route and the load end where eco-3's did (4,242 markers against 4,248, 292 antenna nets against 278), and no clone
can put an input net across the solver as eco-7 found. The commit
that adds this section turns gate cloning off in the stage's setup repair (``-skip_gate_cloning``); run eco-9, the
ECO of the clean-checkout build route-9, is its first full run.
