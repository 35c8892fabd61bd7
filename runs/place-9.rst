Placement 9: smaller synthesis, studied to the placement stage
==============================================================

A study of the size miss (132,141 logic cells, buffers and ties aside, against the specification's bar of 117,000;
run record Synthesis 2). Each variant was synthesized and placed in a separate build folder from the flow of commit
de0dc00 with only the ABC script changed (``SYNTH_ABC_SCRIPT``, or a second ``abc`` call on the solver's modules),
``make place THREADS=8``, with the process pinned to one core for most of each run (so the stage times are not
comparable with other runs). Nothing of this study is in the flow yet. The reference is route-10's (and route-11's)
placement: clk_core -0.036 ns, TNS -0.159, 8 endpoints, with estimated parasitics at ss_100C_1v60.

Unit probes first (``flow/unit_sta.sh``, one unit alone, no wires, ss_100C_1v60; worst register-to-register slack):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``flow/abc_map.abc`` (``map -B 0.9``)
     - area script (``dc2; &dch -f; &nf``)
     - ``map -D 6000`` (delay-bounded area recovery)
   * - ``bd_solver`` with its lanes: cells, slack
     - 47,569, 4.70 ns
     - 30,477, 0.99 ns
     - 40,561, 3.73 ns
   * - ``bd_solver_lane``: cells
     - 11,258
     - 6,112 (0.27 ns)
     - 8,665
   * - ``bd_derotate``: cells, slack
     - 14,963, 3.64 ns
     - n/a
     - 13,690, 2.73 ns
   * - ``bd_covariance``, ``bd_combiner``: cells
     - 25,574, 19,939
     - n/a
     - 21,027, 18,848

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Logic cells (all)
     - Placed clk_core WNS / TNS / failing
   * - place-9a
     - area script on ``bd_solver*``, the rest as the flow
     - about 115,000 (120,005)
     - -3.011 / -78.6 / 182 (167 in the solver)
   * - place-9b
     - as place-9a, with ``buf_1``, ``buf_2``, ``clkbuf_1``, ``clkbuf_2`` kept out of the setup repair
     - as place-9a
     - -2.325 / -37.5 / 109 (98 in the solver)
   * - place-9c
     - ``map -D 6000`` in place of ``map -B 0.9`` for the whole design
     - 116,203 (121,251)
     - -0.352 / -3.1 / 26 (11 combiner, 10 solver, 4 covariance, 1 scheduler)

In place-9a the setup repair put 30 ``buf_1`` in series on the worst path (``u_solver/g_lane[0].u_lane/
conjugate_3_reg`` to ``product_im[5]_reg``), 6 ns of the 13.5 ns arrival. Without the small buffers (place-9b) the
worst path is the lane's accumulator: the area script maps the Han-Carlson adder of the synthesis script back to a
ripple of ``a311oi`` and ``o311ai`` gates (``first_2_reg`` to ``accumulator_re[30]_reg``, 12.4 ns). ABC's delay-bounded
mapping recovers 16,000 cells over the whole design, which takes the count 800 cells under the bar; its worst
placed path is no longer in the lanes (the adders' structure in its netlist was not inspected) but in the combiner (``u_combiner/product_sum[227]_reg`` to
``pair_real[0][23]_reg``, -0.352 ns).

Decision: ``map -D 6000`` is the candidate for the size miss; it needs a full run (trees, routes, ECO, sign-off)
before it goes into the flow, since the solver's setup after routing, not at placement, is the open timing item.
The area script is not used.
