Front end
=========

The front end turns the core's sample stream into one estimate record per detected burst. It has three units in the
core domain. ``bd_scheduler`` numbers the slots, fetches each slot's descriptor from the plan RAM, opens the group's
window and gives the group a group slot when the window closes. ``bd_correlator`` searches the 16 lags of the window
for each of the four unique words on its own beam and measures the channel vectors and the fractional timing.
``bd_covariance`` keeps the 4x4 spatial covariance over the eight symbol-spaced samples of every correlation and
latches it for each burst at the burst's peak. When the window closes, the results move into a result bank, so the
peak registers are free for the next window at once. The scheduler announces the group, writes one 14-word record per
detected burst from the bank into ``u_est`` and starts the solver on each record as ``solve_ready`` allows.

All three units take every word of the sample stream (interface A) in the cycle it is presented. Words may arrive in
consecutive cycles, so every unit accepts one beam word per cycle with no stall. One sample time is four words in
beam order 0, 1, 2, 3. The correlator and the covariance work on each beam's word as it arrives and finish a sample
time a fixed number of cycles after its beam 3 word.

The bit-true model is ``model/frontend.py``. ``detect_group(x, S, desc, threshold, noise)`` returns the group's
four bursts with every record field, ``record_order(group)`` the order in which the records are written, and
``record_words(group, g)`` the records in that order, each with its 14 words and their addresses. Samples are
indexed ``x[b][t]`` by beam and absolute sample time.

Slots and alignment
-------------------

A slot begins with a beam 0 word that has ``sample_slot`` set (a slot word), and ``S`` is that word's
``sample_time``. The slot number is ``slot_count + slot_offset`` modulo 256, and the descriptor index is the slot
number modulo 128.

You align the count by writing SLOT_LOAD with the number ``n`` of the next slot. The write arms a load
(``slot_load_armed`` is high). On the next slot word the scheduler sets ``slot_offset = n - slot_count``, so that
slot is numbered ``n``, and it sets ``aligned``. A ``slot_load`` pulse in the same cycle as a slot word arms the load
for the following slot word. A word with ``sample_restart`` set clears ``aligned``. An armed load still applies to a
restart slot word, so a load that you arm before restarting the sample clock numbers the first slot after the
restart.

While ``aligned`` or CORE_CONTROL.run is low, a slot word opens no group and ``slot_skipped`` pulses once. Groups
that are already open complete when run falls.

Descriptor fetch and plan writes
--------------------------------

For each slot word that opens a group the scheduler reads words ``2d`` and ``2d+1`` of ``u_plan`` on port 1 in two
consecutive cycles. Port 0 belongs to the register unit, which writes a descriptor only after a grant:

1. The register unit raises ``plan_wr_req`` and holds the address and both data words.
2. The scheduler answers with ``plan_wr_grant`` for one cycle (cycle G) when no fetch is pending or presenting.
3. The register unit writes word 0 in cycle G+1 and word 1 in cycle G+2, and drops ``plan_wr_req`` in cycle G+1.
4. The scheduler presents no fetch address before cycle G+4 and gives no other grant before then.

A pending fetch wins over a waiting write, and a write waits at most four cycles. A fetch therefore reads either both
old words or both new words, never a mix, and a read never meets a write of the same address in one cycle. Firmware
reads on port 0 need no grant.

Groups and allocation
---------------------

A group is the set of bursts (beams whose modulation is not 00) of one slot. A descriptor with no burst opens no
group. The four group slots ``g = 0..3`` own the burst entries ``4g + k``, whose records lie at ``16*(4g + k)`` in
``u_est`` and ``u_wgt``. A slot
with bursts is judged in the cycle after its descriptor arrives, in this order:

1. If its window starts at or before the close of the last accepted group, it is refused.
2. If the window queue already holds four groups, it is refused.
3. Otherwise it joins the window queue.

A refused group adds its burst count to ``bursts_lost``. An accepted group takes the lowest free group slot at its
close (``keep_record``), because nothing before the close uses the slot number, and a close that finds no free slot
drops the group (below). A group slot is freed by ``group_free`` from the combiner, or by the scheduler in the cycle
after the close when the group has no detected burst. A group stays in the window queue from its fetch to its
close, and the BeamDemod specification, section Group slots and the snapshot, gives the UW offsets that fill it.

Windows
-------

With the unique word offset ``O`` from the descriptor, the nominal unique word start is ``N = S + O``. A lag ``L``
in -8..+7 puts the unique word at ``t = N + L``, and its correlation ends at ``e = t + 14``. All window arithmetic is
modulo 2^16 on sample times.

.. list-table:: Window of a group
   :header-rows: 1

   * - Item
     - Sample times
   * - Oldest sample read by the correlator
     - ``N - 9``
   * - First metric used (``Mp`` of lag -8)
     - ``e = N + 5``
   * - Lag window
     - ``e = N + 6`` to ``N + 21``
   * - Samples of the covariances that can be latched
     - ``N - 8`` to ``N + 21``
   * - Close (``Mn`` of lag +7 and the last covariance sample)
     - ``N + 22``

For example, a slot word at ``S = 1000`` with ``O = 40`` gives ``N = 1040``. The lags reach unique word starts 1032
to 1047 and correlation ends 1046 to 1061. The correlator uses metrics from 1045 to 1062 and reads samples back to
1031. The window closes when sample time 1062 has been processed, and the next
accepted group must have ``N' + 5 > 1062``, so ``N'`` is at least 1058.

The head of the window queue drives ``window_valid``. ``window_nominal`` gives ``N`` of the entry that will be at the
head in the next cycle, which takes a pop at ``window_close`` and a group accepted into the head entry into account.
The correlator places each metric against it one cycle early. The scheduler keeps the nominal time, close time and
modulation field of the head entry and of the entry behind it in registers of their own, so no queue read lies in
front of this path. Because ``window_nominal`` arrives late in the cycle, the correlator subtracts only the low five
bits in full and registers the position ``e - N`` as those five bits, an equality test of the upper eleven bits
(against the sample time and against the sample time less 32) and nibble compares from which the sign is finished in
the next cycle. The correlator raises ``window_close``
for one cycle after it has processed sample time ``N + 22`` (or the first later one, should the stream jump), and
the scheduler then pops the head. At the close the scheduler drops the group when any of these holds:

* ``valid_since`` lies in ``N - 9 + 1`` to ``N + 22``, that is ``(N + 22 - valid_since) mod 2^16 < 31``.
  The scheduler marks ``valid_since`` as old once it lies 512 or more sample times behind the stream, and an old
  value never drops a group, so the modular test cannot wrap after a long run without gaps. The mark falls in
  the cycle in which ``valid_since`` moves, and the combiner takes it as ``since_old`` for its own comparisons.
* The result bank still holds the previous group (``results_hold`` high) two cycles before the close, so the
  correlator reports the window as blocked.
* No group slot is free.

A dropped group adds its bursts to ``bursts_lost`` and takes no group slot. The bank is taken at the close
and released ``2 + 14n`` cycles later for ``n`` detected bursts, 58 cycles for a group of four (see Latency).
Record writes never wait for the solver, so this figure does not depend on the solver's pace. The next accepted
window closes at ``N' + 22`` with ``N' >= N + 18``, at least 18 sample times or 72 cycles later, and its bank test
comes 2 cycles before that. A close in a steady stream therefore never finds the bank busy. In the dense phase of
back-to-back 28-sample slots the closes are about 123 cycles apart. Only a stream jump that lands behind a later
window's close within 60 cycles of the last close can find the bank busy, and that window is then dropped. Its
close would otherwise overwrite the bank while the records are being read.

Correlator
----------

The unique words are the four 8-symbol QPSK sequences of ``UW_CODES`` in ``bd_pkg``, and unique word ``k`` belongs to
the burst on beam ``k``. For beam ``b`` and correlation end ``e``

``c_k,b(e) = sum over i = 0..7 of x_b(e - 14 + 2i) * conj(U_k[i])``

which needs no multiplier because every symbol is ``+-1 +-j``. With ``a = I + Q`` and ``d = I - Q`` of a sample, a
symbol whose I and Q signs agree contributes ``u*a`` to the real part and ``-u*d`` to the imaginary part, and one
whose signs differ contributes ``u*d`` and ``u*a``, where ``u`` is the sign of the symbol's I.

One delay line of ``a`` and ``d`` holds the last 64 words, which are the last 16 sample times of all four beams, and
shifts on every word. Because the words of a sample time arrive in beam order, the same beam ``k`` sample times back
is always ``4k`` words back, so the taps of the arriving word's beam sit at fixed positions. The last position holds
the same beam 16 sample times back and is passed to the covariance (``old_sum``, ``old_diff``). Words dropped in a
gap upset this count for samples up to the gap word's sample time. A kept window reads none of them, except the
beams whose words were dropped at sample time ``N - 9`` when that is ``valid_since``, and those samples are missing
from the snapshots as well.

The eight taps are added in the pairs of symbols (0, 3), (1, 7), (2, 5) and (4, 6). For these unique words each pair
enters the eight sums (four unique words, real and imaginary) through only four different values, such as
``a0 + d3``, so 16 pair sums are registered. Each part of ``c`` is then the signed sum of four pair sums, formed with
three rows of full adders and one carry-propagate add.

Every unique word has symbols whose I and Q signs agree and symbols whose signs differ. Because ``|d| <= 1023`` and
``|a| + |d| = 2*max(|I|, |Q|) <= 1024``, each part of ``c`` lies within -8191..8191 and ``|re| + |im| <= 8192``.
Each part of ``c`` is therefore an exact 14-bit signed integer (sign-extended to 16 bits in the record), and a
magnitude fits 13 bits. The correlator derives these widths from ``UW_CODES`` and widens them by one bit if a unique
word lacks either kind of symbol.

The detection metric uses the burst's own beam only:

``M_k(e) = mag(c_k,k(e))`` with ``mag(c) = max(|re|, |im|) + (min(|re|, |im|) >> 1)``

The arriving word's beam selects its own unique word's correlation, so one magnitude circuit serves all four metrics.
``M_k(e)`` is complete after the beam ``k`` word of sample time ``e``. The correlator keeps the four beams'
correlations of the current sample time so that the whole channel vector of a new peak can be stored.

Decision
--------

For each ``k`` the peak is the maximum of ``M_k(e)`` over the lag window ``e = N + 6 .. N + 21``. The first
metric of the window is always taken, and a later one replaces the peak only when it is strictly greater, so the
first maximum wins a tie. The peak record of ``k`` is:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``e_k``
     - correlation end of the peak
   * - ``h_k,b``
     - ``c_k,b(e_k)`` for ``b = 0..3``
   * - ``Mp``, ``M0``, ``Mn``
     - ``M_k(e_k - 1)``, ``M_k(e_k)``, ``M_k(e_k + 1)``
   * - ``t_k``
     - ``e_k - 14``, the sample time of unique word sample 0
   * - detected
     - ``M0 >= THRESHOLD``, the beam is planned and the window is whole (below)

``Mp`` of lag -8 comes from ``e = N + 5`` and ``Mn`` of lag +7 from ``e = N + 22``, both outside the lag window.
Because ``M0`` is below 2^13, a THRESHOLD of 8192 or more detects nothing. A planned burst that is not detected adds
one to ``bursts_missed``.

Every time the peak of ``k`` is replaced, the correlator pulses ``peak_take[k]`` in the following cycle, and the
covariance latches the same correlation end's covariance for ``k``.

The correlator also checks that the metrics of the window arrived for consecutive sample times from ``N + 5`` to the
close at ``N + 22``. When the stream jumped inside that range or over the whole window, no burst of the group is
detected, because the peak registers may hold values from before the jump. Its planned bursts then count as missed.
A jump that leaves ``valid_since`` inside the window drops the group at the close (above), which takes precedence.

Fractional timing
-----------------

The fraction in eighths of a sample is

* ``den = 2*(M0 - min(Mp, Mn))`` and ``num = |Mn - Mp|``
* ``q = floor(8*num / den)`` clipped to 0..4, and ``q = 0`` when ``den = 0``
* ``frac = +q`` when ``Mn >= Mp``, else ``-q``

``den`` is never negative, because only one of ``Mp`` and ``Mn`` can lie outside the lag window. One restoring
Two restoring dividers serve unique words 0 and 1, then 2 and 3. Each produces the quotient bits 2, 1 and 0 in three
cycles per word after a one-cycle set-up. Bit 2 set means a quotient of 4 or more, which is clipped to 4. The
dividers start two cycles before ``window_close``, once ``Mn`` of the last lag is in, and load ``Mp``, ``M0`` and
``Mn`` in the cycle before and three cycles after ``window_close``. A window that opens right after the close
replaces its first peak five cycles after the close at the earliest, so the loads always see the closing window's
values. The fractions go straight into the result bank, final 3 cycles (words 0 and 1) and 7 cycles (words 2 and 3)
after ``window_close``. The earliest read of a timing word is 15 cycles after the close. A close that finds the bank
busy starts no division.

Covariance
----------

Burst ``k`` is solved against the covariance of exactly the samples that its channel estimate uses:

``R(e) = sum over i = 0..7 of x(e - 14 + 2i) * x(e - 14 + 2i)^H``

with ``R_ab = sum of x_a * conj(x_b)``. The covariance keeps ``R`` for the last two sample times in two running sums,
one for even and one for odd ``e``. Each sample time updates its own sum once:

``R(e) = R(e - 2) + x(e) x(e)^H - x(e - 16) x(e - 16)^H``

The two sums trade places field by field at every update, so the adders always read the first register of a field
and write the second, and no sample time parity selects between them. The normalization reads the second register,
or the first once the next sample time has already updated that field's set.

The diagonal is an exact 23-bit unsigned value and each cross part an exact 24-bit signed value. The old sample
``x(e - 16)`` comes from the correlator's delay line, converted back with ``I = (a + d)/2`` and ``Q = (a - d)/2``.

Sixteen 10x10 multipliers serve the 64 real products of a sample time in four sets, eight for ``x(e)`` and eight in the
same pattern for ``x(e - 16)``. The beam 3 word takes a snapshot of both sample times, and the sets run in the four
cycles after it. The operands of each set are routed and registered one cycle ahead, from the value that the snapshot
takes at that edge, so that only the multiplier lies between the operand and product registers. The four multipliers
of a set's first cross term share the registers that hold I and Q of its two beams, so 24 operand registers feed
the 16 multipliers.

.. list-table:: Product sets
   :header-rows: 1

   * - Set
     - Cycle after the beam 3 word
     - Lanes 0 and 1
     - Lanes 2 and 3
   * - 0
     - 1
     - R01
     - D0, D1
   * - 1
     - 2
     - R02
     - D2, D3
   * - 2
     - 3
     - R03
     - R12
   * - 3
     - 4
     - R13
     - R23

The diagonals go in the first two sets, so they are final three cycles before the last set. Each set is multiplied in
its cycle, and the four sums that it updates are read alongside. In the next cycle each lane adds its new products to
its sum and subtracts its old products, and in the one after the new sums are written, so the running-sum flops load
straight from the lane registers. A sum is read two cycles before its write, and the same field was last written at
least two cycles before that read. A running sum relies on subtracting exactly what it added 16 sample times
earlier, so it is restarted after reset, after a word with ``sample_gap`` or ``sample_restart`` and in the sample time
of such a word. The update of that sample time is skipped, the next two updates load their sums, and the old sample
is subtracted only from the 17th update on. ``R(e)`` is therefore exact whenever ``x(e - 14)`` is newer than the
last gap word, which holds for every latched ``e`` of a kept window because ``valid_since`` is at most ``N - 9``.

Normalization and latch
-----------------------

Five cycles after the beam 3 word, once sets 0 and 1 are in, the covariance forms ``D_a = R_aa + NOISE`` of the sum
just updated. In the next cycle it forms the block exponent ``s = max(0, bitlength(m) - 15)`` with ``m = max(D_a)``.
Because every ``D_a`` is non-negative, the bit length of ``m`` equals that of ``D0 | D1 | D2 | D3``, so no comparison
is needed, and ``s`` is at most 10. NOISE is read from a copy that the covariance registers, so a write to NOISE
takes effect one core cycle later than the register. From seven to ten cycles after the beam 3 word four shifters
produce ``D'_a = D_a >> s`` and ``R'_ab = R_ab >>> s`` (arithmetic shift, rounding towards minus infinity), four
fields per cycle, each one cycle ahead of its latch. Both fit 16 bits signed, because ``|R_ab|`` never exceeds ``m``.
The next sample time's ``D_a`` comes four cycles later at the earliest, so ``s`` holds until the last fields are
shifted.

``peak_take`` is delayed to these four cycles, and every burst whose peak moved to this correlation end latches the 16
fields and ``s``. The latch holds 16-bit fields, because normalizing once per sample time before the four latches
costs less than four 23-bit latches and a shifter on the read path. The fields of ``e`` are latched from 8 to 11
cycles after its beam 3 word.

Result bank
-----------

The bank holds every result that a record reads, so the peak registers and latches can serve the next window while
the records are written.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Bits
     - Loaded
   * - correlator
     - ``h_k,b``, 14 bits per part
     - 448
     - at ``window_close``
   * - correlator
     - lags ``L_k`` and detections
     - 20
     - at ``window_close``
   * - correlator
     - ``frac_k``
     - 16
     - by the dividers, 3 and 7 cycles after ``window_close``
   * - covariance
     - ``s_k`` and ``D'_k,a``
     - 84
     - one cycle after ``window_close`` (``bank_load``)
   * - covariance
     - ``R'_k,ab``
     - 192 per burst
     - two cycles after ``window_close``

The correlator loads its part of the bank on every close that is not blocked. The scheduler raises ``bank_load`` in
the cycle after a kept close. The covariance copies the diagonal and ``s_k`` then and the cross terms one cycle later,
because the last latch of a peak at ``e = N + 21`` writes the cross terms as late as the cycle after ``bank_load``. The
first record word is read in the cycle after the first copy. The bank flops have no reset and load only on these
enables.

Records
-------

At the close, when the group is kept, the scheduler raises ``results_hold`` and judges the detections in the next
cycle. A group with no detected burst is freed at once. Otherwise the scheduler pulses ``group_post`` with
``post_group`` and ``post_mask`` (detected bursts, bit ``k``) and writes the records of the detected bursts back to
back, in ascending ``t_k``, the lower ``k`` first on a tie. The records are ordered by the four lags, which share
``N``.

A record is 14 words at ``16*(4g + k)`` in ``u_est``, written on port 0 in the consecutive cycles ``c0`` to
``c13``. The records of a group follow each other without a gap and never wait for the solver. Each record's entry
``4g + k`` joins a start queue in its cycle ``c0``. The scheduler pulses ``solve_start`` with ``solve_entry`` from the
head of the queue in a cycle in which ``solve_ready`` is high, so the earliest start is in ``c0`` itself and a start
may come many cycles after ``c13``. The solver reads word ``c`` no earlier than ``c + 1`` cycles after the start,
therefore never before the word is written. The queue holds 16 entries, one per burst entry, and an entry is queued
again only after its group slot was freed, which the combiner does after the entry's ``solve_done``.

``solve_ready`` drives only ``solve_start`` and the queue's read pointer. The ``u_est`` enables, address and data come
straight from flops. 16-bit fields are ``{high, low}`` and complex fields are ``{re, im}``.

The solver must take four records per group interval on average. In the dense phase (28-sample slots, 123.2 cycles
per group) with a record every 28 cycles, the unit test below sees at most three entries in the queue and a start
at most 65 cycles behind its ``c0``. With fewer than four records per group interval the
queue grows, the group slots stay taken longer, and later groups are dropped at their close for want of a free group
slot and counted in ``bursts_lost``. The result bank is not affected.

.. list-table:: Record layout and write order
   :header-rows: 1

   * - Cycle and word
     - Bits 31:16
     - Bits 15:0
   * - 0
     - D'0
     - D'1
   * - 1
     - D'2
     - D'3
   * - 2 to 7
     - re of R'01, R'02, R'03, R'12, R'13, R'23
     - im of the same
   * - 8
     - P in bits 23:16
     - ``s_k`` in bits 4:0
   * - 9 to 12
     - re of ``h_k,b`` (``b = 0..3``)
     - im of ``h_k,b``
   * - 13
     - timing word
     -

.. list-table:: Timing word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1
   * - 30:29
     - modulation from the plan
   * - 28:25
     - ``frac`` (signed, -4..+4)
   * - 24:17
     - tag from plan word 1
   * - 16
     - 0
   * - 15:0
     - ``t_k``

All other bits are zero. ``results_hold`` falls in the cycle after the last word of the last record has been
selected from the bank.

Firmware reads of u_est
-----------------------

The register unit raises ``est_rd_req`` with ``est_rd_addr`` and keeps them until it sees ``est_rd_grant``, and it
must drop the request in the cycle after the grant. The scheduler grants in a cycle in which port 0 writes no record
word, never in two consecutive cycles.

.. list-table:: Read timing
   :header-rows: 1

   * - Cycle
     - Event
   * - G
     - ``est_rd_grant`` high, port 0 presents the read address
   * - G+1
     - ``dout0`` valid after the falling edge
   * - end of G+1
     - the register unit captures ``dout0``

Record writes take precedence, so a read can wait for all records of a group. A read of a word that a record is about
to rewrite returns either the old or the new word, and the order between them is free.

Latency
-------

Cycle T is the one in which the beam 3 word of sample time ``N + 22`` is presented.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - T
     - pair sums of the taps
   * - T+1
     - correlations complete
   * - T+2
     - metrics ``M_k(N + 22)``
   * - T+3
     - close decision, ``Mn`` of the last lag stored
   * - T+4, T+5
     - close delayed, bank tested and dividers started in T+4
   * - T+6
     - ``window_close``, group kept or dropped, correlator bank loaded
   * - T+7
     - detections judged, records ordered, ``bank_load``
   * - T+8
     - ``group_post``, first word of record 0 selected
   * - T+10 + 14r
     - ``c0`` of record ``r`` (``r = 0..3``), ``solve_start`` in this cycle if ``solve_ready`` is high
   * - T+64
     - ``results_hold`` low after a group of four

Record ``r`` is written 10 + 14r cycles after the last word of the window whatever the solver does, and the last word
of a group of four 65 cycles after it. Only the starts wait for ``solve_ready``.

Area
----

Cell counts come from ``read_slang``, ``synth -top <unit>`` (and ``-booth``), ``dfflibmap`` and ``abc`` with the
sky130hd ``tt_025C_1v80`` library, and ``stat``.

.. list-table:: Cells with ``synth -booth``
   :header-rows: 1

   * - Unit
     - Without result bank
     - With result bank
     - Flops with result bank
   * - ``bd_scheduler``
     - 2,011
     - 2,266
     - 651
   * - ``bd_correlator``
     - 7,992
     - 8,613
     - 3,453
   * - ``bd_covariance``
     - 19,504
     - 20,595
     - 3,724

The bank costs 1,044 flops in the covariance and 464 in the correlator, almost all of them enable flops without
reset. The second divider and the start queue of the scheduler (16 entries of 4 bits) make up most of the rest. The
covariance forms 64 real products per sample time with 16 multipliers of 10x10 bits, and with the bank it holds two
running sums, four latched covariances and their bank copy.

Reset
-----

Only control state has the asynchronous reset: the valid bits of the pipelines, counters, window and record
sequencing, the running-sum restart, the bank copy strobe, ``peak_take``, ``corr_detected``, the pointers of the
start queue and the flags of the scheduler. Data registers have none. These are the delay line, pair sums,
correlations, metrics, peak registers, divider data, covariance snapshots, products, lanes, running sums, latches,
the result bank and word registers, and the scheduler's window and start queues, descriptor, order and record
fields. No output or decision reads a data register
before a reset flag marks it written, and addresses and data toward a RAM or the solver are only used with their
enable or start pulse. After reset the units therefore behave the same from any initial state of those registers.

Ports
-----

Every unit has ``clk`` (the gated core clock) and its own ``rst_n`` (asynchronous, active low). All outputs come
from flops, except these: ``window_valid``, ``window_nominal``, ``corr_select`` and ``cov_select`` of the scheduler
are decoded from flops, ``since_old`` is a flop ANDed with the equality of ``valid_since`` and its copy one cycle
old, ``old_sum``, ``old_diff``, ``corr_lags`` and ``corr_frac`` of the correlator are flops taken
straight out, ``est_en`` and ``est_we`` are the OR of two flops and a flop, ``solve_entry`` is read from the start
queue, and ``solve_start`` is a flop ANDed with ``solve_ready``.

.. list-table:: Sample stream inputs, common to the three units
   :header-rows: 1

   * - Port
     - Width
     - Units
     - Description
   * - ``sample_valid``
     - 1
     - all
     - a word is presented
   * - ``sample_beam``
     - 2
     - all
     - beam of the word
   * - ``sample_i``, ``sample_q``
     - 10 each
     - correlator, covariance
     - two's complement sample
   * - ``sample_time``
     - 16
     - scheduler, correlator
     - extended sample time of the word
   * - ``sample_gap``
     - 1
     - covariance
     - first word after dropped words
   * - ``sample_slot``
     - 1
     - scheduler
     - slot word, meaningful with beam 0
   * - ``sample_restart``
     - 1
     - scheduler, covariance
     - first word after a restart
   * - ``slot_count``
     - 8
     - scheduler
     - slot count, valid with ``sample_slot``
   * - ``valid_since``
     - 16
     - scheduler
     - oldest contiguous sample time in the snapshots

The scheduler does not use ``sample_gap``, because ``valid_since`` carries its effect.

.. list-table:: bd_scheduler
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``run``
     - in
     - 1
     - CORE_CONTROL.run
   * - ``slot_load``, ``slot_load_value``
     - in
     - 1, 8
     - SLOT_LOAD write pulse and value
   * - ``aligned``, ``slot_load_armed``
     - out
     - 1 each
     - STATUS bits
   * - ``bursts_lost``
     - out
     - 4
     - bursts lost in this cycle (0..8), added to BURSTS_LOST
   * - ``bursts_missed``
     - out
     - 3
     - bursts missed in this cycle (0..4), added to BURSTS_MISSED
   * - ``slot_skipped``
     - out
     - 1
     - one slot skipped, added to SLOTS_SKIPPED
   * - ``plan_en``, ``plan_addr``
     - out
     - 1, 8
     - ``u_plan`` port 1 enable and address
   * - ``plan_data``
     - in
     - 32
     - ``u_plan`` port 1 read data
   * - ``plan_wr_req``
     - in
     - 1
     - descriptor write request
   * - ``plan_wr_grant``
     - out
     - 1
     - one-cycle grant
   * - ``est_en``, ``est_we``, ``est_addr``, ``est_din``
     - out
     - 1, 1, 8, 32
     - ``u_est`` port 0 (the top ties ``wmask0`` to 1111)
   * - ``est_rd_req``, ``est_rd_addr``
     - in
     - 1, 8
     - firmware read request
   * - ``est_rd_grant``
     - out
     - 1
     - read presented in this cycle
   * - ``solve_ready``
     - in
     - 1
     - the solver can take a record
   * - ``solve_start``, ``solve_entry``
     - out
     - 1, 4
     - record cycle 0 and its burst entry ``4g + k``
   * - ``group_post``, ``post_group``, ``post_mask``
     - out
     - 1, 2, 4
     - group announced before its first record, with its detected bursts
   * - ``group_free``, ``group_free_id``
     - in
     - 1, 2
     - group slot released by the combiner
   * - ``since_old``
     - out
     - 1
     - ``valid_since`` lies 512 or more behind the stream, to the combiner

.. list-table:: bd_correlator and bd_covariance
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``threshold``
     - in
     - 16
     - THRESHOLD, correlator only
   * - ``noise``
     - in
     - 24
     - NOISE, covariance only

.. list-table:: Signals between the three units
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Description
   * - ``window_valid``
     - scheduler
     - 1
     - a window is open
   * - ``window_nominal``
     - scheduler
     - 16
     - ``N`` of the window at the head in the next cycle
   * - ``results_hold``
     - scheduler
     - 1
     - the result bank holds a group whose records are being written
   * - ``window_close``
     - correlator
     - 1
     - one-cycle close
   * - ``window_blocked``
     - correlator
     - 1
     - ``results_hold`` was high two cycles before the close, the group is dropped
   * - ``peak_take``
     - correlator
     - 4
     - peak of ``k`` replaced, one cycle after the metric
   * - ``old_sum``, ``old_diff``
     - correlator
     - 11 each
     - ``I+Q`` and ``I-Q`` of the arriving word's beam 16 sample times back
   * - ``corr_select``
     - scheduler
     - 4
     - ``h_k,b`` with ``k`` in bits 3:2
   * - ``cov_select``
     - scheduler
     - 6
     - burst ``k`` in bits 5:4, record word 0..7, or 8 for ``s_k``
   * - ``bank_load``
     - scheduler
     - 1
     - copy the latched covariances into the bank, the cycle after a kept close
   * - ``corr_word``, ``cov_word``
     - correlator, covariance
     - 32 each
     - selected word, one cycle after the select
   * - ``corr_detected``
     - correlator
     - 4
     - ``M0 >= THRESHOLD`` in a whole window, per unique word, updated at the close
   * - ``corr_lags``
     - correlator
     - 16
     - lag ``L_k = t_k - N`` of each peak, four bits signed, ``k`` in bits ``4k+3:4k``
   * - ``corr_frac``
     - correlator
     - 16
     - ``frac_k``, four bits signed, ``k`` in bits ``4k+3:4k``

The scheduler forms ``t_k = N + L_k`` and the timing word from the plan's modulation and tag.

Unit test
---------

``tests/unit/frontend/run.sh`` generates a stimulus from ``model/frontend.py``, runs the three units with
behavioural stand-ins for ``u_plan`` and ``u_est``, and compares every record word, the record order, the
``solve_start`` and ``group_post`` pulses and the event totals with the model. Each of three stimulus seeds runs
three times under Verilator, with the registers that have no reset starting from zeros, from ones and from random
values, and once under Icarus, where they start unknown. The Icarus run also fails on any unknown control output
after reset, and on an unknown address or data word while it is sampled. Finally the check is run once against a
record word changed in one bit and must reject it. The script prints PASS or FAIL. The stimulus covers:

* a group with all four beams at lags -8, +7, 0 and +3
* a group with two bursts at the same lag, written lower beam first
* a below-threshold burst in a written group, and a group whose only burst is below the threshold
* a group refused for window overlap and one dropped at its close for want of a group slot
* a group dropped because ``valid_since`` moved into its window
* starts delayed by ``solve_ready`` held low, with the records of two groups queued for the solver
* a window closed by a stream jump while the last group's records are being read from the bank, and so dropped
* descriptor writes through the grant, and firmware reads of ``u_est`` during record writes
* slots skipped before alignment and with run low
* a window that the stream jumps over, whose bursts count as missed, followed by a normal group after the gap

The channel of the stimulus gives each burst a gain of 0.6 to 1.0 on its own beam and 0.2 to 0.4 on the others.

A second stimulus (``gen.py --dense``) is the dense phase: 40 slots of 28 samples back to back, each with four
bursts, one of them at lag -8 or +7, and sample words at ten per eleven cycles (80 MHz against 88 MHz). The solver
stand-in follows the solver's schedule with a record every 28 cycles, and the combiner stand-in frees each group 180
cycles after the start of its last record, so group slots 0 to 2 take turns. The run must write all 160 records with
no burst lost. The same stimulus with a record every 40 cycles, which is too slow for the slot rate, must fail the
check with lost bursts.

Running ``python3 model/frontend.py`` solves ``(R + NOISE I) w = h`` in floating point from the integer records of
four co-channel QPSK bursts per group (the signal generator's channel, lags -8..+7, Es/N0 24 dB) and compares the
combined payload with a genie MMSE combiner over the payload at the true timing.
