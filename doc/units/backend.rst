Back end
========

The back end turns the solved weights of each burst into LLR beats. It is a chain of four core-domain
modules: ``bd_combiner`` reads the four snapshot RAMs and forms one combined sample per cycle,
``bd_interp`` interpolates two samples per symbol down to one at the burst's fractional delay,
``bd_derotate`` removes the residual carrier phase and frequency, and ``bd_demap`` computes max-log LLRs
and hands one beat per payload symbol to ``bd_llr_out``. Every step is integer arithmetic, and
``model/backend.py`` reproduces it bit for bit (``demod_burst``).

Bursts of one group are interleaved sample by sample in a fixed four-cycle round. Cycle ``4r + k`` of the
round belongs to burst ``k`` (the burst whose UW is UW ``k``), so each burst receives at most one sample every
four cycles and one symbol every eight cycles. Every per-burst state in the chain is indexed by ``k``, and the
sideband of each sample (burst, tag, modulation, fractional delay, first, last, erasure) travels with it, so a
burst change never disturbs samples already in the pipeline.

Only valid bits and control state have an asynchronous reset. Data registers are plain or enable flops, and
every output register is reset and loaded only with a valid sample, so no output depends on a data register
that has not been written since reset.

Ports
-----

You connect the four modules in a chain (``comb_*``, ``sym_*`` and ``rot_*`` between neighbours, same names on
both sides) and feed ``beat_valid`` of ``u_demap`` back into ``u_combiner``. Every module has ``clk``
(gated ``clk_core``) and its own ``rst_n``. All outputs come from flops.

``bd_combiner``:

=========================== ===== ====== ===========================================================================
Port                        Dir   Width  Function
=========================== ===== ====== ===========================================================================
``group_post``              in    1      Group announced by the scheduler, pulse
``post_group``              in    2      Group slot of ``group_post``
``post_mask``               in    4      Detected bursts of the group, bit ``k``
``group_free``              out   1      Group slot released, pulse, to the scheduler
``free_group``              out   2      Group slot of ``group_free``
``since_old``               in    1      ``valid_since`` lies 512 or more behind the stream, from the scheduler
``solve_done``              in    1      Weights of one burst written, pulse
``done_entry``              in    4      Burst entry ``e = 4g + k`` of ``solve_done``
``wgt_en1``                 out   1      ``u_wgt`` port 1 enable
``wgt_addr1``               out   8      ``u_wgt`` port 1 address
``wgt_dout1``               in    32     ``u_wgt`` port 1 data
``snap_en1``                out   1      Enable of port 1 of ``u_snap0`` to ``u_snap3`` (one net for all four)
``snap_addr1``              out   9      Address of port 1 of all four snapshot RAMs, sample time [8:0]
``snap_dout1_0..3``         in    32     Port 1 data of ``u_snap0`` to ``u_snap3``, I in 19:10, Q in 9:0
``write_time``              in    16     Newest sample time with all four beams written, from capture
``valid_since``             in    16     Oldest sample time held contiguously, from capture
``lapped``                  in    1      Capture overwrote within 510 samples of ``oldest_unread``
``oldest_unread``           out   16     Oldest sample time still to be read, to capture
``oldest_unread_valid``     out   1      ``oldest_unread`` is meaningful
``llr_free``                in    6      Free LLR FIFO entries, from ``bd_llr_out``
``beat_valid``              in    1      Beat leaving ``bd_demap``, from ``u_demap``
``burst_lost``              out   1      One pulse per lost burst, to ``bd_regs``
``comb_valid``              out   1      Combined sample
``comb_i``, ``comb_q``      out   12     Combined sample, Q8, zero when erased
``comb_erase``              out   1      Sample lost
``comb_burst``              out   2      Burst ``k``
``comb_first``              out   1      First sample of the burst
``comb_last``               out   1      Last sample of the burst
``comb_frac``               out   4      Fractional delay in eighths, signed
``comb_mod``                out   2      Modulation code
``comb_tag``                out   8      Burst tag
=========================== ===== ====== ===========================================================================

``bd_interp`` takes the ``comb_*`` inputs above and drives:

=========================== ===== ====== ===========================================================================
Port                        Dir   Width  Function
=========================== ===== ====== ===========================================================================
``sym_valid``               out   1      Symbol
``sym_i``, ``sym_q``        out   12     Interpolated symbol, Q8
``sym_erase``               out   1      A sample of the symbol was lost
``sym_burst``               out   2      Burst ``k``
``sym_index``               out   4      UW symbol 0 to 7, or 8 for every payload symbol
``sym_last``                out   1      Last symbol of the burst
``sym_mod``                 out   2      Modulation code
``sym_tag``                 out   8      Burst tag
=========================== ===== ====== ===========================================================================

``bd_derotate`` takes the ``sym_*`` inputs and drives payload symbols only:

=========================== ===== ====== ===========================================================================
Port                        Dir   Width  Function
=========================== ===== ====== ===========================================================================
``rot_valid``               out   1      Payload symbol
``rot_i``, ``rot_q``        out   12     Derotated symbol, Q8
``rot_erase``               out   1      Symbol to be sent as an erasure
``rot_last``                out   1      Last symbol of the burst
``rot_mod``                 out   2      Modulation code
``rot_tag``                 out   8      Burst tag
=========================== ===== ====== ===========================================================================

``bd_demap`` takes the ``rot_*`` inputs and drives interface D and one event:

=========================== ===== ====== ===========================================================================
Port                        Dir   Width  Function
=========================== ===== ====== ===========================================================================
``beat_valid``              out   1      Beat to ``bd_llr_out`` (also to ``bd_combiner``)
``beat_data``               out   24     Four LLRs, bit ``j`` in ``[6j+5:6j]``
``beat_tag``                out   8      Burst tag
``beat_last``               out   1      Last beat of the burst
``burst_done``              out   1      Pulse with the last beat of every delivered burst, to ``bd_regs``
=========================== ===== ====== ===========================================================================

Groups and weights
------------------

The scheduler announces each group with ``group_post`` before the first ``solve_done`` of its bursts, and the
combiner keeps the posted groups in a four-entry queue in post order. The head of the queue is the current
group, the entry behind it the next group. Each ``solve_done`` sets a flag for ``done_entry``. Every
``solve_done`` must belong to a posted group that has not been freed, one per burst of ``post_mask``.

Each burst ``k`` has a spare and a live bank of registers (weights, ``wshift``, modulation, fractional delay,
tag, start time and ``P``). A solved burst is loaded into its spare bank when that bank is empty: the current
group's bursts first, then the next group's, lowest ``k`` first. The load reads the seven words ``16e + 4``,
``+0`` to ``+3``, ``+5`` and ``+6`` from ``u_wgt`` port 1 in seven consecutive cycles (``wshift`` first, so
that the weights can be narrowed as they arrive). Address and enable come from flops, and each word is
captured at the rising edge after its falling-edge data with no logic in front, then written into the spare
set in the next cycle. A weight word is rounded in that cycle instead and saturated into the spare set in the
cycle after, so the last weight lands together with word ``+5``, one cycle before the bank counts as full.

A spare bank counts as taken from the pick of its burst, not from the arrival of its last word, which lands
three cycles after the seven reads. Without this, a burst of the next group could be picked for the same bank
in those three cycles. It would overwrite the burst still loading, whose group then never finishes and never
frees its group slot. That needs a backlog of solved bursts on one ``k``, as after a long ``llr_ready`` low.

============ =========================================================================================
Word         Fields used
============ =========================================================================================
``+0..3``    ``w_b``, ``{re, im}``, 16 bits each
``+4``       ``wshift`` in ``[4:0]``
``+5``       modulation ``[30:29]``, fractional delay ``[28:25]``, tag ``[24:17]``, start time ``[15:0]``
``+6``       payload symbols ``P`` in ``[23:16]``
============ =========================================================================================

A spare burst of the current group moves into its live bank, and starts, in the cycle before its own slot
(the cycle in which the slot counter equals ``k - 1``). While a live bank is idle, its modulation, fractional
delay, tag, length and sample pointer follow the spare bank in every cycle, so the copy in the start cycle is
the one that counts and the start decision drives only the busy flag and the weight load. The previous user of the live bank has then taken its
last sample at least three cycles earlier, so its last sample has already selected its weights. Because
the current group becomes the head only when the previous group has issued its last sample, the bursts of a
group never share the round with bursts of another group, and each burst starts as soon as it is loaded.

The first burst of a group to start is checked against the capture pointers. Its oldest sample is
``t_k - 1``. All time comparisons are 16-bit modular (``a`` is older than ``b`` when ``a - b`` is negative as
a signed 16-bit number), so they hold only between times less than 32,768 apart. Two rules keep every
comparison within that range:

* ``valid_since`` is compared only while ``since_old`` is low. Once it lies 512 or more behind, every sample
  older than it is also more than 508 behind ``write_time``. The lap rule then decides the same, and the
  comparison cannot wrap in a long run without gaps.
* A burst that waits through a long ``llr_ready`` low keeps a mark of its own (see Sample schedule and below),
  set while its distance to ``write_time`` is still exact.

=================================================================== ========================================
Condition at the first start of a group                             Outcome
=================================================================== ========================================
``t_k - 1`` not older than ``valid_since`` (or ``since_old``),      The group runs
``write_time - (t_k - 1) <= 508``, no lap mark, and ``lapped`` low
Otherwise                                                           The group is dropped: one ``burst_lost``
                                                                    pulse per burst of ``post_mask`` on
                                                                    consecutive cycles
=================================================================== ========================================

The bursts of a dropped group are retired as their ``solve_done`` arrive, without running, and bursts that
start after the first one are not checked (their stale samples become erasures). The group is freed
(``group_free`` with the group slot) when every burst of its mask has taken its last sample or has been
retired. A dropped group is therefore freed only after its last ``solve_done``, so the solver never writes
into a group slot that the scheduler has already reused.

A spare burst is compared with ``write_time`` every four cycles while its bank is full, and it is marked once
``t_k - 1`` lies more than 508 behind. A waiting burst only falls further behind, so the mark stays until the
bank is picked again, and the start check drops the group even after a wait that wraps the distance past
65,536.

Note that ``lapped`` is sampled only at the first start. It can still be high from the previous group, so a
group may be dropped that would still have been complete. This happens only after the output has been
stalled long enough to lap the snapshots.

Sample schedule
---------------

A free-running two-bit counter selects the slot. In the slot of burst ``k`` the combiner looks at the burst's
next sample time ``n`` (``t_k - 1`` plus the number of samples taken) and its sample index ``j = n - t_k + 1``
(0 to ``2(8 + P)``). Sample ``j`` is a beat sample when ``j`` is even and at least 18, since interpolation then
completes payload symbol ``j/2 - 1``.

========================================================= ===============================================
State of sample ``n`` in its slot                          Action
========================================================= ===============================================
Beat sample and ``in_flight + 3 > llr_free``               Slot idle, the burst waits
Far mark, or ``n`` older than ``valid_since`` while        Taken as an erasure, no RAM read 
``since_old`` is low, or ``n <= write_time`` and
``write_time - n > 508``
``n <= write_time``                                        RAM read of address ``n[8:0]``, sample taken
``n > write_time``                                         Slot idle, the burst waits
========================================================= ===============================================

The round advances whether or not a slot is used. The burst's sample time, index and their derived flags
are registered one cycle before its slot, together with ``n + 509``, so that ``write_time`` and
``valid_since`` meet comparators only. A taken sample advances the burst's pointers one cycle after its slot,
and ``oldest_unread`` takes the advanced time in that cycle.

A live burst gets its far mark in a slot in which ``write_time - n`` is 2,048 to 32,767, and keeps it until it
ends. It has at most 527 samples, so it cannot come back within 508 of ``write_time``, and every sample it has
left is an erasure. The mark is needed because a burst held by an ``llr_ready`` low until the distance passes
32,768 would otherwise take its next sample for a future one and hold every later group until ``write_time``
wraps round to it.

The limit of 508 keeps every read out of the way of capture. A read decided in cycle ``c`` reaches the RAM at
the rising edge of cycle ``c + 2``, when capture writes time ``write_time + 2`` at most (one time takes four
words), and ``(write_time + 2) - (write_time - 508) = 510`` is below 512. The read therefore never meets a write
of the same address, and the sample it returns has not been overwritten.

A gap or restart word is the exception, because its time can land on any address. The combiner cannot see it
coming, so the read in that cycle may meet the write. The sample is then erased after the read, because its
time is older than the new ``valid_since``. This requires capture to present the new ``valid_since`` in the cycle
that follows the edge writing the gap word, and ``since_old`` to be low in that same cycle.

``oldest_unread`` is the oldest over the four bursts of the next sample time of a live burst or, for an idle
burst with a full spare bank, of the spare burst's ``t_k - 1``. A live burst hides the spare burst of the same
``k``, whose samples on the same beam follow the live burst's. The value is registered twice, so it may be two
cycles old. Because read times only grow, an old value is never newer than the true one.

Erasures
--------

Once a group runs, every active burst delivers exactly ``P`` beats with ``beat_last`` on the last one. An erased
sample travels with ``comb_erase`` set and value zero. A symbol is erased when any of the three samples
``2i``, ``2i + 1`` and ``2i + 2`` it could use is erased. When any UW symbol of a burst is erased, every payload
symbol of that burst is erased, because its phase reference is gone. An erased payload symbol gives a beat with
all four LLRs zero and leaves the tracking loop with a zero error (the phase still advances by the frequency).

Combining
---------

The weights are narrowed to 12 bits when they are loaded. With ``c = min(wshift, 4)``::

    w'_b = saturate_12((w_b + 2^(c-1)) >>> c)      for c >= 1, each of re and im
    s'   = min(wshift - c, 25)

For burst ``k``, samples ``x_b`` of the four beams at time ``n``::

    re = sum_b (Re w'_b * Re x_b + Im w'_b * Im x_b)
    im = sum_b (Re w'_b * Im x_b - Im w'_b * Re x_b)
    y  = saturate_12((v + 2^(s'-1)) >>> s')    for s' >= 1
    y  = saturate_12(v)                          for s' = 0

The solver scales its weights so that the largest part lies between 2^14 and 2^15, which leaves 11 bits
after narrowing. The weight rounding error is then about 66 dB below the combined signal, well under the
quantization of the 12-bit Q8 output and far under the best SNR of interest (30 dB), so the 16 real
multipliers are 12 by 10 bits. A ``wshift`` below 4 would mean a gain of more than 2^10 per input LSB,
which no usable signal needs, so those weights simply saturate. With 12-bit weights and 10-bit samples
every product fits 22 bits and the sum of eight 2^23, so the sum with the rounding half fits 26 bits. For
``s' >= 25`` the result is always zero, which is why the shift is limited to 25.

The 16 products are formed in one stage in carry-save form. Each is a radix-4 Booth tree on the sample part
whose five rows are each offset by 2^12 to be non-negative, so the two words add up to the product plus
1,396,736 exactly and need no sign extension. The next stage adds the words of beams 0 and 1 with the rounding
half and beams 2 and 3, the stage after it adds the two pairs, and the last shifts and saturates. A
three-multiplier complex product was measured and gives no saving at these widths, because one pre-addition
falls on the sample side and needs an extra stage.

============================================= ======================
Register holding the sample                   Cycle
============================================= ======================
Slot decision (logic only)                    ``c``
Address and enable to the RAMs                ``c + 1``
RAM read (address sampled at the edge)        ``c + 2``
Read buses and selected weights               ``c + 3``
Products, two words each                      ``c + 4``
Two-beam sums, one with rounding half         ``c + 5``
Four-beam sum                                 ``c + 6``
Shifted and saturated ``comb_*``              ``c + 7``
============================================= ======================

Interpolation
-------------

Symbol ``i`` of a burst sits at sample time ``t_k + 2i + frac/8``, between sample indices ``j = 2i + 1``
(center ``c``) and its neighbour on the side of the delay. With ``p = y(2i)`` and ``q = y(2i + 2)``::

    frac >= 0:  z = c + ((frac * (q - c) + 4) >> 3)
    frac <  0:  z = c + ((-frac * (p - c) + 4) >> 3)

for I and Q separately. The result lies between the two samples, so it always fits 12 bits. Symbol ``i`` is
emitted when sample ``2i + 2`` arrives, two cycles later.

Linear interpolation is exact only for ``frac = 0``. With a raised cosine of roll-off 0.35 at two samples per
symbol, the interpolation error at ``|frac| >= 3`` limits 16QAM at 20 dB (see the results below).

Derotation
----------

Phases are 20-bit words (a full turn is ``2^20``), frequencies are phase steps per symbol in the same unit.

UW estimate. Each UW symbol is multiplied by ``conj(u_i)`` of UW ``k`` (``u = ±1 ± j``, so the product is a
sum of sign-flipped components). Each product is held in 14 bits, since the two flipped parts of a UW symbol can
add up to 4096 in magnitude, and the eight products are summed in 17 bits, which holds the largest sum exactly. The sum is divided by 8 (``>>> 3``) and passed through a vectoring CORDIC: if ``x < 0`` it is negated
and the angle starts at half a turn, then 12 steps ``i = 0..11`` with 16-bit angle constants
``round(atan(2^-i) 2^16 / 2 pi)``::

    y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + T_i
    y <  0:  x, y, a = x - (y >>> i), y + (x >>> i), a - T_i

The angle, shifted left by 4 to the 20-bit phase word, is the start phase ``theta`` of the payload, and
``freq`` starts at zero. The mean phase belongs to the middle of the UW (symbol 3.5), so an offset of
``f`` cycles per symbol leaves ``4.5 f`` of a turn at the first payload symbol, which the loop removes.

Rotation. Payload symbol ``z`` is multiplied by ``exp(-j theta)`` in a rotation pipeline of its own, apart
from the UW vectoring, so that no step carries a mode multiplexer. The phase is split
into quarter turns and a residual with ``u = (theta + 0x20008) mod 2^20``: the quarter ``q = u >> 18`` turns
the symbol exactly (``q = 1`` gives ``(z_q, -z_i)``, ``q = 2`` gives ``(-z_i, -z_q)``, ``q = 3`` gives
``(-z_q, z_i)``), and the residual ``a = ((u >> 4) mod 2^14) - 2^13`` lies within an eighth of a turn in 16-bit
angle units. The turned symbol enters with one guard bit (``x = 2 z_i'``, ``y = 2 z_q'``, 15 bits), and the 12
steps run with the vectoring step angles ``T_i``::

    a >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a - T_i
    a <  0:  x, y, a = x - (y >>> i), y + (x >>> i), a + T_i

The gain ``2K`` (``K = 1.6468`` and the guard bit) is removed with ``311 / 1024``::

    re = saturate_12((311 x + 512) >>> 10)
    im = saturate_12((311 y + 512) >>> 10)

This replaces a quarter-wave table with a multiplier array and is finer as well (the residual has 2^-16 turn
resolution against 2^-9 for the table).

The hardware keeps ``u = theta + 0x20008`` per burst instead of ``theta``. The loop adds to both alike, and
the vectoring angle starts at ``0x2000`` (``0xA000`` after a negation), so ``u = {a, 0x8}`` comes out with no
further addition. Steps 0 and 1 depend only on the quarter ``q`` and on ``u[17]`` (the residual is
``{u[17], u[16:4]}`` as a signed 14-bit angle after step 0, so step 1 always turns the other way). Their
results are the eight values ``±(3 z_i - z_q)``, ``±(z_i + 3 z_q)``, ``±(3 z_i + z_q)`` and ``±(3 z_q - z_i)``,
which are formed before the symbol reads ``u``:

================== ==================== ====================
``q``, ``u[17]``   ``x`` after step 1   ``y`` after step 1
================== ==================== ====================
0, 0               ``3 z_i - z_q``      ``z_i + 3 z_q``
0, 1               ``3 z_i + z_q``      ``3 z_q - z_i``
1, 0               ``z_i + 3 z_q``      ``z_q - 3 z_i``
1, 1               ``3 z_q - z_i``      ``-3 z_i - z_q``
2, 0               ``z_q - 3 z_i``      ``-z_i - 3 z_q``
2, 1               ``-3 z_i - z_q``     ``z_i - 3 z_q``
3, 0               ``-z_i - 3 z_q``     ``3 z_i - z_q``
3, 1               ``z_i - 3 z_q``      ``3 z_i + z_q``
================== ==================== ====================

The gain stage also forms ``-re`` as ``min(2048, max(-2047, (511 - 311 x) >>> 10))`` and the 16QAM outer
decision as ``|x| >= 750``, which equals ``|re| >= 228``. Both identities hold for every 15-bit ``x`` (checked
exhaustively), and they spare the loop a negation and a comparison.

Tracking loop. The rotated symbol ``r`` is sliced to a small-integer point ``d``: QPSK ``(±1, ±1)``; 16QAM
``±1`` or ``±3`` per axis (3 when ``|r| >= 228``); 8PSK ``(±12, ±5)`` when ``|r_i| >= |r_q|``, else
``(±5, ±12)``, signs from ``r``. The error is ``e = saturate_12((r_q d_i - r_i d_q) >>> s)``, which is
``Im(r conj(d))`` scaled by a shift ``s`` per modulation:

============ ======= ==================================================================
Modulation   ``s``   ``e`` per radian of phase error at the nominal amplitude
============ ======= ==================================================================
QPSK         0       512
8PSK         3       588
16QAM        1       114 (inner), 570 (``|d|^2 = 10``), 1026 (corner), 570 on average
============ ======= ==================================================================

The 16QAM error is weighted by ``|d|^2`` on purpose. The angle of an inner point is three times as noisy as
that of a corner, so weighting each point by its inverse angle variance gives the loop the least noise for
its average gain. With the gains below, the 16QAM bursts of the modulations case at 12 to 15 dB have a BER
of 4.2e-2 with this weighting and 7.2e-2 with equal weights.

After each payload symbol, with ``e'`` the error of the burst's previous payload symbol (zero after the UW)::

    theta = theta + freq + (e' << 5)
    freq  = freq + (e' << 1)

The error of symbol ``n`` therefore moves the phase of symbol ``n + 2``. The extra symbol of delay is
needed to close the loop in the hardware (see Timing below).

With ``2^20 / 2 pi = 166,886`` phase units per radian this is a proportional gain ``Kp = 0.098`` and an
integral gain ``Ki = 0.0061`` rad per rad, a natural frequency ``sqrt(Ki) = 0.078`` per symbol and a damping
of ``Kp / (2 sqrt(Ki)) = 0.63``. An erased symbol gives ``e = 0``.

The delay costs little margin at these gains. The characteristic polynomial
``z (z - 1)^2 + Kp (z - 1) + Ki`` has its largest root at ``|z| = 0.952`` (0.953 without the delay). The phase
margin falls from 57 to 50 degrees and the gain margin from 26 to 20 dB, so the loop stays stable for
detector gains up to ten times the nominal one.

Loop design. The loop is sized for residual offsets up to 1.5e-3 cycles per symbol, about twice the largest
offset in the test cases (4e-4 cycles per sample). Two figures set the gains:

* Noise. In the linear loop the phase variance is 0.085 times the per-symbol variance of the error, about
  ``1/(2 Es/N0)`` rad^2. At 13 dB this is 2.6 degrees RMS, against 3.8 for the previous gains (``e << 6``,
  ``e << 3``) whose variance factor is 0.18.
* Pull-in. A frequency step of ``w`` rad per symbol gives a peak phase error of ``6.5 w``. At 1.5e-3
  cycles per symbol this is 3.5 degrees, and at 3e-3 cycles per symbol 7 degrees, where 16QAM at 20 dB still
  holds lock in the self-test.

The UW sets no frequency, because eight symbols cannot measure it to the accuracy needed. Any estimate from
them has an RMS error of at least ``sqrt(6 / (Es/N0 N (N^2 - 1)))`` rad per symbol with ``N = 8``, that is
1.4 degrees per symbol at 13 dB and 0.6 at 20 dB, while the offsets to follow are at most 0.54 degrees per
symbol. The phase step between the two UW halves, which this design used before, was measured at up to 2.2
degrees per symbol of error in the modulations case against true offsets below 0.3, and the loop slipped on
it. Starting from zero and letting the integral path acquire the offset avoids that.

Timing. Every burst receives at most one symbol every eight cycles. Because the update of a symbol applies
the error of the previous one, the path from the phase read to the error may take 15 cycles. Every CORDIC
step has a stage of its own. A payload symbol on the ``sym_*`` inputs in cycle ``c`` waits seven cycles,
forms its eight step-1 values by ``c + 8``, reads ``u`` in ``c + 8`` and registers its start values at
``c + 9``. Steps 2 to 11 follow, one per stage, the gain is removed in ``c + 19`` and ``rot_*`` is driven in
``c + 20``. The update is written at the edge after ``c + 15`` from ``u + freq`` registered one cycle
earlier and the error waiting for the burst. The next symbol of the burst reads ``u`` in ``c + 16`` at the
earliest. The symbol's own error is registered in ``c + 21`` (slicer values) and ``c + 22`` (error terms),
and it waits for the burst from the edge after ``c + 22``, which is not later than the update of the next
symbol and later than its own.

The UW vectoring has a pipeline of its own. The sign flips of UW symbol 7 (on the inputs in ``c``) are
registered at ``c + 1``, the product and the burst's running sum at ``c + 2``, the new sum at ``c + 3`` and
the negated eighth at ``c + 4``. Twelve stages of one step follow, and the last writes ``u`` at the edge
after ``c + 15``, in time for payload symbol 8. The seven cycles of delay on the payload exist for this path.

Demapping
---------

LLRs are max-log differences of squared distances between the Q8 symbol (``y_i``, ``y_q``) and the
constellation points (energy 2 per symbol, so the QPSK points are at ±256 in Q8). Each difference is scaled by a
right shift with round half up and clipped to -31..31. A positive LLR means bit 0. The bit labels follow the
specification's constellations: QPSK and 16QAM carry the I sign in bit 0 and the Q sign in bit 1, 16QAM the I and
Q magnitudes in bits 2 and 3, and 8PSK point ``p`` (angle ``(2p + 1) pi/8``) carries the Gray label
``p ^ (p >> 1)`` with its top bit as bit 0.

QPSK::

    L0 = 1024 y_i        L1 = 1024 y_q

16QAM, with ``a = 114`` (the Q8 value of ``sqrt(0.2)``) and ``y`` each axis (``L0``, ``L2`` from I, ``L1``, ``L3``
from Q)::

    sign bit:       |y| <= 2a:  4a y        y > 2a:  8a (y - a)        y < -2a:  8a (y + a)
    magnitude bit:  4a (2a - |y|)

8PSK, with points ``(±334, ±139)`` and ``(±139, ±334)`` (Q8 of ``sqrt(2)`` times cosine and sine of 22.5 degrees)
and ``m_p = y_i c_p + y_q s_p``::

    L_j = 2 (max over points with bit j = 0 of m_p  -  max over points with bit j = 1 of m_p)

The hardware evaluates these maxima in closed form from ``|y_i|`` and ``|y_q|``, which gives the same integers.
The signs of ``y`` only exchange the two maxima of each 8PSK difference, so they are applied once per LLR.
In the first quadrant ``334 |y_i| - 139 |y_q|`` is never below ``139 |y_i| - 334 |y_q|``, and then::

    |y_i| >= |y_q|:  L0 = 556 |y_q|                  L1 = 2 (473 |y_i| - 195 |y_q|)
    |y_i| <  |y_q|:  L0 = 2 (473 |y_q| - 195 |y_i|)  L1 = 556 |y_i|
                     L2 = 390 (|y_i| - |y_q|)

before the signs. The magnitudes enter the products by 139, 195, 473 and 456 as ones' complements with the
sign as a carry, so no negation precedes them.

============ ============= ================ ===================================
Modulation   Shift         Lanes used       LLR of a noiseless point (typical)
============ ============= ================ ===================================
QPSK         14            0, 1             16
8PSK         12            0, 1, 2          19
16QAM        12            0, 1, 2, 3       13 (inner), saturated (outer sign)
============ ============= ================ ===================================

Lanes beyond the modulation's bits are zero. An erased symbol gives ``beat_data = 0``. The demapper takes three
cycles, and ``burst_done`` is asserted with the last beat of each burst.

Flow control
------------

``bd_llr_out`` never refuses a beat, so the combiner reserves FIFO space when it takes a sample. ``in_flight`` counts beat
samples taken and not yet leaving ``bd_demap``. A beat sample is taken only when ``in_flight + 1 + 2 <=
llr_free``. The margin of 2 covers beats written in the two cycles before ``llr_free`` was registered. This is
safe when ``llr_free`` in cycle ``c`` is at most the number of free entries once every beat presented by
``bd_demap`` up to cycle ``c - 3`` has been written. A count registered from the write pointer and a synchronized
read pointer meets this, because a late read pointer only makes it smaller. Every beat sample taken but not yet
demapped then has its entry, and the FIFO never overflows. From slot to beat the pipeline takes about 32 cycles
since the derotator's loop delay, so ``in_flight`` stays near 16 when the decoder keeps up. The LLR FIFO holds 32
entries for that reason: with 16 the dense phase lost bursts.

Latency
-------

Measured in the unit testbench (four runs, 72 bursts) with the samples already written and the previous
group finished:

============================================================= ============================
Interval                                                      Core cycles
============================================================= ============================
``solve_done`` to the first combined sample of the burst      19 to 22
First combined sample of a burst to its first beat            97 (from the pipeline)
============================================================= ============================

The first figure is 11 cycles of load (the pick in the ``solve_done`` cycle, seven reads, the RAM latency,
the capture and the spare write), up to three cycles of waiting for the burst's slot and eight cycles from
the start to ``comb_valid``. The second is 18 sample slots (72 cycles) before payload symbol 8 is complete,
plus 25 cycles of interpolation, derotation and demapping. When the combiner waits for samples or for the
previous group, the waits add to both figures.

Area
----

Cell counts of each module on its own, from ``synth`` (or ``synth -booth``), ``dfflibmap`` and ``abc`` with the
typical sky130hd library:

=============== ============== ==============
Module          Cells          Cells, Booth
=============== ============== ==============
bd_combiner     17,287         13,308
bd_interp       1,126          1,126
bd_derotate     9,347          9,347
bd_demap        2,251          2,251
Total           30,011         26,032
=============== ============== ==============

The derotator grew from 5,913 cells when the UW vectoring got a pipeline of its own and the rotation
started from the eight step-1 values, both to shorten the stages inside the tracking loop. It grew again to
9,347 cells when every CORDIC step received a stage of its own and the payload its seven cycles of delay.

The combiner is dominated by its 16 multipliers and their product registers. Its two register banks for four
bursts take 1,060 enable flops. The table predates the carry-save products, which need 273 more flops than
the plain products once their constant bits are removed. In the flow's own synthesis (``flow/unit_sta.sh``)
the combiner nevertheless went from 28,066 cells (185,367 um²) to 20,080 cells (156,259 um²), because each of
the flow's Booth multipliers carried its own final adder.

Verification
------------

``python3 model/backend.py`` runs the model's own self-test. It sends bursts on one beam with ideal weights
(raised cosine of roll-off 0.35 cut at four symbols, two samples per symbol, random carrier phase, the stated
frequency offset, fractional delay, AWGN with the SNR taken as symbol energy over the complex noise variance per
sample, 10-bit samples) and counts hard-decision errors from the LLR signs (40 bursts per row):

========== ===== ====== =========== ============== ====== ======== ======== =========== ========
Modulation P     SNR dB Offset      frac           Loop   Bits     Errors   BER         Limit
========== ===== ====== =========== ============== ====== ======== ======== =========== ========
QPSK       60    12     0.0015      0, ±3, 4       on     4,800    0        0           2e-3
8PSK       60    18     0.0015      0, ±3, 4       on     7,200    2        2.8e-4      2e-3
8PSK       100   14     0.0008      0, ±2          on     12,000   40       3.3e-3      5e-3
16QAM      100   20     0           0              on     16,000   0        0           1e-3
16QAM      100   20     0.0015      0              on     16,000   0        0           1e-3
16QAM      100   20     0           ±2             on     16,000   2        1.3e-4      2e-3
16QAM      100   20     0.0015      ±2             on     16,000   7        4.4e-4      2e-3
16QAM      100   20     0.0015      ±3, 4          on     16,000   26       1.6e-3      none
16QAM      100   20     0.0015      0              off    16,000   3,077    0.19        none
16QAM      100   20     0.003       0              on     16,000   4        2.5e-4      none
16QAM      120   30     0.0015      0, ±3, 4       on     19,200   0        0           1e-3
========== ===== ====== =========== ============== ====== ======== ======== =========== ========

Offsets are in cycles per symbol. The 8PSK row at 14 dB resembles the bursts of the modulations case, where
Gray-labelled 8PSK with an ideal phase has a BER of 2.2e-3. A loop that starts from the phase step between
the UW halves fails this row (5.5e-2). The row with the loop off keeps the UW phase for the
whole payload and shows why the loop is needed. The row at ``|frac| >= 3`` shows the limit of linear
interpolation, and the row at 0.003 the pull-in beyond the design range.

``tests/unit/backend/run.sh`` (``make backend-test``, part of ``make ci``) builds the four modules with
behavioural RAMs and runs seven groups (all three modulations, P from 6 to 100, ``wshift`` from 8 to 13, an
undetected and an absent burst, a nine-sample gap in the middle of a group, a group released too late that must
be dropped, sample times that wrap past 65535, and a last group whose weights take each burst's own beam alone
with a weight shift three smaller, so that its combined samples saturate in part and a UW symbol -1 - j can
reach the derotator at -2048 in both parts). A stand-in for the scheduler and solver posts each group and then writes and announces its bursts in
order of start time, one every 14 cycles or more. The script compares every beat with ``demod_burst``, using
the erasures that the testbench reads from ``comb_erase`` at the combiner's output, and checks the number of
combined samples per burst, the ``burst_done`` and ``burst_lost`` counts, the LLR FIFO bound and the RAM
collision rule. Four runs differ in seed and in the share of cycles in which the LLR stand-in takes a beat
(75, 55, 100 and 30 percent). In the slowest run the combiner falls behind and erases more samples around
the gap, so that run accepts erasures beyond the gap and checks the beats against the model with them.
