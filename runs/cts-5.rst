Run cts-5: branch buffers, a four-way trunk and balancing on the global routes, judged at global route
=====================================================================================================

Run signoff-7 found the inputs of 64 clock buffers ``u_solver/clktree_clk_core_0_2_4_*`` at 3.05 ns slew at
ss_100C_1v60, and ``make clock-report`` read clk_core at 6.74 to 9.73 ns with 2.99 ns skew there. Read on
route-10's tree database (``build/cts/5_cts.odb``): every one of the 36 last regions of the clk_core tree holds 546
or 547 sinks, but region ``0_2_4`` spreads its sinks over 650 by 830 um of the solver, so that halving them until
each leaf holds at most 40 sinks within a 150 um square gives 64 leaves, many of one to five registers, all on one
``buf_16`` net (the other regions have 16 to 47 leaves). Its sinks were the latest at 7.10 ns before padding, and
740 of the 804 leaves were padded to meet them with 5,696 pads.

Each study below started from route-10's placement (``build/place/4_place.odb``, commit b84117e), ran
``flow/cts.tcl`` and then ``flow/grt.tcl`` by hand in a folder of its own with a copy of the flow and the change,
at one thread for the tree stage and two for the global-route stage (route-10 ran both at 14), and measured with
``flow/clock_report.tcl``. The global-route stage does not repeat exactly across thread counts, so its figures
compare the studies with each other only roughly.

Changes
-------

- Branches (``build_branches`` in ``flow/cts.tcl``, ``clock_branch_size {clk_core 12}``, ``clock_branch_span``
  300 um, ``clkbuf_16``): a level of branch buffers between each last region buffer and its leaf buffers, at most
  12 leaves within a 300 um square behind each. Every region of the tree gets it, so every clk_core sink still
  sees the same number of stages. The clk_smp and clk_dec trees (32 and 9 leaves) are left as they were.
- Four-way trunk: clk_core regions ``{1 1} {2 2} {2 2} {2 2}`` (64 last regions of about 307 sinks) in place of
  ``{1 1} {2 2} {3 3}`` (36 of 547), so that each trunk buffer drives four buffers over a shorter net.
- Leaves of at most 28 sinks in place of 40 (study cts-5c only, not kept).
- Balancing on the global routes (``flow/clock_balance.tcl``, called by ``flow/grt.tcl`` after its first global
  route): each leaf's pads and each delay chain of the ungated registers are taken back to the count that the
  padding rule of ``flow/cts.tcl`` gives on global-route parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - cts-5a (branches)
     - cts-5b (branches, four-way trunk)
     - cts-5c (as b, leaves of 28)
   * - clk_core leaves; pads in the two padding passes
     - 804; 3,614 + 2,082
     - 804; 1,469 + 807
     - 741; 825 + 398
     - 1,177; 1,691 + 818
   * - latest clk_core sink before padding, ss_100C_1v60, placement estimates
     - 7.102 ns
     - 6.163 ns
     - 5.900 ns
     - 5.924 ns
   * - after the tree stage: clk_core setup, hold
     - -0.017, +0.071 ns
     - +0.059, +0.091 ns
     - +0.014, +0.095 ns
     - -0.204, +0.092 ns
   * - clk_core insertion and skew at the tree stage (placement estimates), ss_100C_1v60
     - 5.77 to 6.79 ns, 1.025
     - 5.10 to 5.82 ns, 0.712
     - 4.91 to 5.49 ns, 0.578
     - 4.93 to 5.54 ns, 0.613
   * - the same at tt_025C_1v80
     - 3.14 to 3.74 ns, 0.603
     - 2.78 to 3.20 ns, 0.422
     - 2.68 to 3.04 ns, 0.366
     - 2.69 to 3.07 ns, 0.385
   * - global-route stage: clk_core setup WNS / TNS / failing, hold
     - -3.377 / -77.1 / 236, -0.034 ns
     - -4.616 / -212.2 / 540, -0.297 ns
     - -1.934 / -77.9 / 230, -0.179 ns
     - not run
   * - global-route overflow
     - 4,137
     - 4,014
     - 4,053
     - not run
   * - clk_core insertion and skew at global route, ss_100C_1v60
     - not measured
     - 5.99 to 8.15 ns, 2.158
     - 5.76 to 8.09 ns, 2.327
     - not run

The branch level removes the slow net: in cts-5a the region buffer of ``0_2_4`` drives 10 branch buffers (0.47 pF,
0.71 ns slew at ss_100C_1v60 on placement estimates) in place of 64 leaves. The trace of the latest sink of cts-5a
then shows the trunk: the top buffer drives its four quadrant buffers through 0.72 pF (1.0 ns) and each quadrant
buffer its nine region buffers through up to 0.88 pF (1.44 ns). The four-way trunk of cts-5b keeps each trunk load
under 0.45 pF on placement estimates and takes the latest sink to 5.49 ns.

At global route the trunk nets come out much longer than estimated, and unevenly: on cts-5b's latest sink (a
covariance register) the quadrant net ``clktree_clk_core_0_2`` loads its buffer with 1.16 pF against 0.45 pF on
placement estimates, the net from the pin buffer to the gate with 0.48 pF against 0.20 pF. The clock nets may use
met3 and met4 only, and the RAMs fill both, so that a trunk net from a buffer on one side of a RAM to a buffer on
the other goes round it. The pads that the tree stage set on placement estimates then no longer balance the tree
(2.33 ns skew at ss_100C_1v60 at global route), which is what the balancing on the global routes is for.

Balancing on the global routes (cts-5d)
---------------------------------------

Cts-5d took cts-5b's tree database and ran ``flow/grt.tcl`` with the balancing step (two threads). On the first
global route's parasitics the latest clk_core sink without pads came to 7.959 ns at ss_100C_1v60 and one pad to
0.225 ns; the step removed 4 buffers and added 3,571 (4,772 clk_core pads in all against 1,223 from the tree
stage) and lengthened the two delay chains of the ungated
clk_core registers from 21 to 29 and 30 buffers. Inserting them one by one took 40 minutes (the stage took 4,958
s in all against 2,875 s for cts-5b); ``insert_buffer`` stopped with signal 8 in the legalizer on the first try,
before ``flow/grt.tcl`` legalized once ahead of the step.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-5b
     - cts-5d (balanced at global route)
   * - global-route stage: clk_core setup WNS / TNS / failing, hold
     - -1.934 / -77.9 / 230, -0.179 ns
     - -1.765 / -90.1 / 234, -0.045 ns
   * - global-route overflow
     - 4,053
     - 4,109
   * - clk_core insertion and skew at global route, ss_100C_1v60
     - 5.76 to 8.09 ns, 2.327
     - 7.13 to 8.17 ns, 1.045
   * - the same at tt_025C_1v80
     - 3.14 to 4.48 ns, 1.334
     - 3.90 to 4.53 ns, 0.630
   * - the same at ff_n40C_1v95
     - 2.06 to 2.87 ns, 0.806
     - 2.52 to 2.90 ns, 0.377 (within the 0.6 ns limit)

The step more than halves the skew at every corner and leaves the latest sink where it was, at the cost of 3,571
pads; the skew does not come down to the 0.45 ns window because the second global route of the stage, after the
repairs, routes the trunk nets again. clk_core insertion stays over its 3.5 ns limit at ss_100C_1v60 and
tt_025C_1v80: the path from the port through the pin buffer and the gate alone takes 1.67 ns at ss_100C_1v60 at
global route, and the trunk nets go round the RAMs.

Decision: commit 9f46852 takes cts-5d's flow (branches, four-way trunk, balancing at global route; leaves of 40)
into the stages, and run route-11 builds from the tree stage on with it.
