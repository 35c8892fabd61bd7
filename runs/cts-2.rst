Clock tree 2: shortening the clk_core tree
==========================================

The placed database of the bd_regs fix (19,513 clk_core sinks, 14 of them RAM clock pins) was held fixed
and only the tree stage was changed. Each full try ran ``make -o build/place/4_place.odb cts THREADS=4``
and then ``make -o build/place/4_place.odb clock-report``. The reference is ``flow/cts.tcl`` of commit
bfef97b, run on the same database. While that database was still being written, the first tries ran the
tree part of the stage alone (up to the pin buffer, with the clock report) on an earlier placed database
with the placement 5 settings. Those are marked "earlier database" below.

Note that the clock report must be given the same ``-o`` option. Without it, make rebuilds the placement
under the clock report.

Reading the first tree
----------------------

At ss_100C_1v60 the clk_core arrival is built up as follows on the reference run.

.. list-table::
   :header-rows: 1

   * - Segment
     - Delay (ns)
     - Cause
   * - pin to gate output
     - 1.81
     - the SDC's ``buf_4`` drives the 1 mm trunk (0.208 pF, 0.89 ns slew), and the first
       ``clkbuf_16`` takes 0.54 ns because of that slew
   * - gate output to leaf
     - 3.1 to 4.2
     - H-tree of depth 8 to 9, 2,163 leaf buffers and 2,008 dummy loads, 0.3 to 0.6 ns a stage
   * - ungated branch
     - 6.02 at the latest
     - a 14-buffer balancing chain, then one ``clkbuf_16`` driving 13 sinks across the die
       (0.636 pF, 1.10 ns slew at the flop)

``flow/cts.tcl`` placed the gate at the east end of the combiner channel (2,112, 1,069), but
``clock_tree_synthesis`` moved it to the centre of its gated net's bounding box (1,620, 1,066) without a
message. The ungated sinks stood in four groups (capture FIFO in the west, LLR FIFO in the east,
``u_clkctl`` in the north-east, the reset synchronizer by the south pins), and they were the latest
sinks of the domain.

The depth of the tree is not the cause. A path from the root of an H-tree to a leaf runs half the width,
half the height, a quarter of each and so on, which comes to about the width plus the height of the sink
region (3.0 mm plus 2.1 mm here) for every sink, near or far. Much of the skew comes from the two
depths, since a sink whose cluster has no leaf buffer arrives one stage (0.3 to 0.5 ns) early. After the
changes below, 170 sinks arrive before 4.9 ns and 560 at 5.5 ns or later, out of a range of 4.6 to
5.7 ns.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Reason
     - Result at ss_100C_1v60
     - Kept
   * - clusters of 40 sinks within 100 um (earlier database, tree only)
     - leaf buffers drove only 0.06 pF, so fewer clusters should remove a level
     - depth 7 to 8, 762 leaf buffers, 707 dummy loads; max 6.103 against 6.099 ns
     - no
   * - ungated registers beside the gate (earlier database, tree only)
     - no long last stage on the ungated branch
     - max 6.103 to 6.059 ns, the ungated sinks no longer the latest
     - yes
   * - ``clkbuf_16`` at the clk_core pin after the tree (earlier database, tree only)
     - take the trunk off the SDC's ``buf_4``
     - every arrival 0.34 ns earlier (mean 5.570 to 5.229 ns), skew unchanged
     - yes
   * - ``-distance_between_buffers 600`` (earlier database, tree only)
     - fewer segment buffers, fewer stages
     - depth 5 to 6, but mean 5.229 to 5.643 ns and skew 1.17 to 1.46 ns
     - no
   * - all 22 ungated registers beside the gate (earlier database, full stage)
     - as above
     - the reset synchronizer moved 1 mm from ``rst_core_n``, whose net is not buffered (0.253 pF,
       1.09 ns slew), and the reset bound failed by 1.83 ns; the reset synchronizer now stays by its pin
     - changed
   * - clusters of 40 sinks within 100 um with the two kept changes (full stage)
     - as above
     - clk_core skew 1.051 against 1.093 ns, but clk_smp skew 0.488 to 0.575 ns, near its limit
     - no

The clock wire RC was checked and left alone. ``set_wire_rc -clock`` takes met3 and met4 from the
maximum extraction rules at 0.232 ohm/um and 0.177 fF/um. A 1 mm trunk has an RC of about 20 ps, so
the stage delays come from buffer load, not wire resistance.

Results
-------

``make clock-report`` for clk_core (insertion min / mean / max, then skew, in ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Before
     - Skew before
     - After
     - Skew after
   * - ss_100C_1v60
     - 4.930 / 5.565 / 6.016
     - 1.085
     - 4.605 / 5.240 / 5.698
     - 1.093
   * - tt_025C_1v80
     - 2.731 / 3.092 / 3.402
     - 0.671
     - 2.587 / 2.949 / 3.207
     - 0.620
   * - ff_n40C_1v95
     - 1.806 / 2.050 / 2.284
     - 0.478
     - 1.734 / 1.978 / 2.177
     - 0.443

Report excerpt (``build/cts/reports/clocks/table.txt``, commit 19cd32a)::

    corner         clock      sinks   rams      min     mean      max    skew   limit  result
    ss_100C_1v60   clk_core   19513     14    4.605    5.240    5.698   1.093   3.500  FAIL insertion, skew
    tt_025C_1v80   clk_core   19513     14    2.587    2.949    3.207   0.620   3.500  FAIL skew
    ff_n40C_1v95   clk_core   19513     14    1.734    1.978    2.177   0.443   3.500  pass

The other clocks are unchanged (largest at ss: clk_smp 2.524, clk_dec 2.017, clk_ctl 0.982 ns).
Slack at the end of the stage (``build/cts/reports/slack.txt``), setup at ss_100C_1v60 and hold at
ff_n40C_1v95, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - clk_core
     - +0.035
     - +0.031
     - +0.095
     - +0.095
   * - asynchronous
     - +5.635
     - +5.266
     - +0.104
     - +0.104
   * - path delay
     - -0.795 (2)
     - -0.544 (2)
     - n/a
     - n/a

The two path delay misses are the ``rst_core_n`` bound into the reset synchronizer, as before.

What is left
------------

clk_core still misses its insertion limit of 3.5 ns by 2.2 ns and its skew limit of 0.6 ns by 0.5 ns
at ss_100C_1v60, and the tt skew by 0.02 ns. The 1.5 ns to the gate output and the H-tree's
path length of about 5 mm leave no room for 3.5 ns with ``clock_tree_synthesis`` building the whole
tree. The next step is a hand-built trunk from the gate to regional taps, with
``clock_tree_synthesis -clk_nets`` building only the regional trees, so that a path is about as long as
the distance to its sink.

The enable flop of the gate is now placed beside it, but ``clock_tree_synthesis`` still balances the
ungated branch to the gated leaves with an 18-buffer chain. It is clocked at 5.61 ns while the gate's
clock pin sees 1.11 ns, so the enable-to-gate skew of about 4.5 ns remains.

Not run: global and detailed routing, sign-off and the gating check on its own. The routed tree has not
been measured.
