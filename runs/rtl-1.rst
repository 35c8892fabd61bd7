RTL check 1: register names through synthesis
=============================================

The rtl check of the sign-off command failed on the globally routed netlist of run route-1 with 5,035 of
19,848 registers' next states different from the RTL. The same check on that build's synthesized netlist failed
in the same way (5,041 of 19,846), while equiv between the two netlists passed, so the fault lies in synthesis
and not in the layout. The check pairs registers by name and proves each next state from paired inputs. A
register with no partner, or with the wrong one, fails everything it feeds, which is why most of the differing
registers (``u_capture.u_fifo.memory_q``, ``u_covariance.held``, ``u_solver.complex_re``) were themselves
correct.

Two kinds of Yosys step gave flops names that did not hold the RTL's contents:

- ``opt_mem_widen`` doubled the words of ``u_covariance.latched`` (four words of 256 bits became two of 512),
  and ``memory_map`` then named them ``latched[0]`` and ``latched[1]``. Netlist ``latched[1][0..255]`` holds RTL
  word 2 but was paired with RTL word 1. ``opt_mem`` also dropped constant bits and numbered the rest from 0, so
  ``divide_den[d][1..13]`` came out as ``[0..12]``. The same happened to ``product``, ``left``, ``right``, ``base``
  and ``running`` in ``u_covariance``, to ``vector_y`` and ``vector_angle`` in ``u_derotate`` and to the solver's
  issue and write queues.
- ``opt_merge`` folded registers with the same next state into one flop, and the check found no partner for
  the other 191 bits. These are the Gray pointer MSBs (equal to the binary MSBs), ``u_capture.previous_time_q``
  (equal to ``sample_time``), ``left`` and ``right`` words 2, 3, 8 and 9 in ``u_covariance``, and smaller ones
  in other units (``u_derotate``, ``u_demap``, ``u_regs``, ``u_scheduler``, ``u_solver``, ``u_combiner``, ``u_correlator``).

The fix is in ``flow/synth.tcl``. The memory passes run without ``opt_mem``, ``memory_dff`` and
``opt_mem_widen`` (commit 03ec9b6), and every flop carries ``keep`` from elaboration until the carry chains are
mapped, which holds off ``opt_merge``. Constant and unread flops are then removed one by one by ``opt_dff``
and ``opt_clean`` (commit 285e7cf). The five binary MSBs in the synchronizer entry of the sign-off
configuration were stand-ins for the merged Gray MSBs and are removed (commit 152fb69).

Each row below is ``signoff run --only rtl`` on a synthesized netlist (an unplaced database written from it),
except the first.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers differing
     - RTL / netlist registers without a partner
     - Cells (logic cells)
     - Flops
     - Cell area (um2)
   * - route-1, globally routed
     - 5,035 of 19,848
     - 956 / 629
     - n/a
     - 20,514
     - n/a
   * - synthesis of route-1 (d76b304)
     - 5,041 of 19,846
     - 957 / 630
     - 137,348 (131,987)
     - 20,514
     - 1,121,217
   * - memory passes only (03ec9b6)
     - 2,527 of 20,638
     - 247 / 22
     - 137,401
     - 20,512
     - 1,120,132
   * - flops also kept apart (285e7cf)
     - none, PASS
     - 32 / 0
     - 137,374 (132,141)
     - 20,703
     - 1,127,715

At 285e7cf the check reads::

    PASS  rtl          7 of 7 items passed, 506 s
            note: not a full proof: 430 of 62766 compare points rest on 20000 random cycles (u_combiner.pair_imag[0][10], ...)

and its registers item reads "20479 of 20909 registers' next states proved equal to the RTL", with 0
differences in 64 random runs. The 32 RTL registers without a partner are bits of the last ``vector_y`` stage in
``u_derotate`` and of ``second_metric`` words 2 and 3 in ``u_demap`` that synthesis removed, and the check does
not fail on them. Mapping every array to flops
right after elaboration also gave matching names but cost 6,638 cells, mostly in ``u_covariance``, and was not
kept.

On the same netlist, crossings passes 9 of 9 with the new synchronizer entry (the old entry fails on its five
binary MSBs), gatesim passes 24 of 24, ``make reset-sim`` passes and size counts 132,141 logic cells against
131,987 before. The floorplan stage sizes the core from the cell area with scan flops (1,293,274 um2 against
1,285,438), so the core grows from 3160.20 x 2108.00 um to 3164.34 x 2110.72 um at the same 46.2% utilization,
and ``u_snap0``, ``u_snap1`` and ``u_plan`` move by up to 6.8 um. structure fails on scan_in, scan_en and scan_out, as it does on every netlist before the scan
chains are stitched.

Not run: the layout from the new synthesis, and with it rtl, equiv, structure, crossings and gatesim on a
routed netlist, timing, and CI. Until the layout is rebuilt, crossings with the new entry fails on the route-1
netlist, where the Gray MSBs are still merged: it finds 5 crossings with no entry, from
``u_capture.slot_binary_q[7]_reg``, the two ``rd_binary_q`` and the two ``wr_binary_q`` MSBs.
