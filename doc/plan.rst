#######################
BeamDemod specification
#######################

BeamDemod is a four-beam joint MMSE burst demodulator for sky130hd. It takes four interleaved beams of
20 MS/s complex baseband from the channelizer, finds each planned burst by its unique word (UW), solves
one weight vector per burst from the four beams' samples under that burst's UW, combines the four beams
with each burst's weights, and sends 6-bit LLRs to the decoder cluster. The block is one flat level,
``beamdemod``, with seven SRAM macros and standard cells planned at about 39,000 (section Block structure
gives the units measured so far). Its main clock, clk_core, runs at 88 MHz, 1.1 times the aggregate
sample rate of 80 MS/s, and every core unit takes one sample per core cycle.

Everything that you can see at the ports and registers, with the firmware sequences, is specified in
the interface specification, BeamDemod interface. This document covers the data flow, the sizes and
margins that follow from it, the physical plan, and each unit.

*********
Data flow
*********

Samples
=======

The channelizer sends one word per clk_smp cycle, four words per sample time in beam order, so one sample
time lasts 50 ns, or 4.4 core cycles. ``bd_capture`` registers the words at the west pins, counts sample
times (9 bits) and slots (8 bits) on the clk_smp side, and passes each word with its sample index through a
16-word asynchronous FIFO into the core. On the core side the index is extended to a 16-bit sample time,
and each word is written into the snapshot RAM of its beam (``u_snap0`` to ``u_snap3``) at address
``sample_time[8:0]``. Each snapshot therefore holds the last 512 sample times of its beam, 25.6 us.

Because samples and slot strobes are counted on the clk_smp side, a stop or reset of the core loses neither
the slot count nor the sample index modulo 512. The core's 16-bit sample time starts again from the index
after a core reset, so it keeps only its nine low bits across that reset. Words that the FIFO cannot take while the core is stopped are dropped, and the next word that gets
through is marked as a gap. A stop or reset of clk_smp marks the next word as a restart, after which the
slot number must be loaded again through a register.

Slots and groups
================

The burst time plan stands in ``u_plan`` as 128 slot descriptors, indexed by the slot number modulo 128.
A descriptor gives the payload length P in symbols, the UW offset O in samples from the slot's first
sample time, a modulation per beam and a tag per beam (see the interface specification, section Plan).
For each slot word that opens a group, ``bd_scheduler`` fetches the slot's descriptor. The bursts of one
slot, one per beam whose modulation is not "no burst", form a group. The UW of the burst planned on beam
k is UW k.

Let S be the sample time of the slot word and N = S + O the nominal UW start. A burst may arrive at any
lag from -8 to +7 samples around N. The group's lag window spans those 16 lags, and it closes once
sample time N + 22, the last one that the peak test of lag +7 needs, has been processed. Section Windows
of the front end gives the window geometry.

Decision and estimates
======================

Every burst of a group is decided at the close of the lag window, on its own beam. The other three beams
carry mostly the other bursts of the slot, so a metric summed over the four beams picks the wrong lag too
often.

* The metric of burst k is the magnitude of the correlation of UW k with beam k. The decision takes the
  largest metric over the whole lag window, the first one on ties, and the burst is detected when that
  maximum reaches THRESHOLD. Taking the maximum of the whole window, not the first local maximum, keeps a
  partial UW image in the preceding payload from capturing the decision.
* The start time t_k and the fractional delay come from the same own-beam metrics at and beside the peak.
* At every new running maximum of its metric, burst k latches its channel vector h_k (the correlation of
  UW k with each of the four beams) and its 4x4 covariance R_k over the same eight symbol-spaced samples.

The covariance unit keeps R(e), the sum of x(n) x(n)^H over the eight samples n = e - 14, e - 12, ..., e,
as two running sums, one for even and one for odd e. Each sample time adds the newest sample and removes
the one 16 sample times older, which a delay line supplies. The covariance of each burst therefore
contains exactly the samples that its channel vector uses.

Note that a co-channel burst that starts after the end of burst k's UW is absent from R_k, so the weights
of burst k do not suppress it. This case is open (see Design review, C1).

At the close the results move into a result bank, so the correlator and covariance are free for the next
window at once. The scheduler announces the group to the combiner with the set of its detected bursts and
then writes one 14-word record per detected burst from the bank into ``u_est``. The records of a group
follow each other back to back in ascending start time, the lower k first on equal times, so the burst
that waited longest for the close is solved first. Record writes never wait for the solver. Each record's
start waits in a queue until the solver can take it. A group without a detected burst is freed at once.

Solve
=====

``bd_solver`` solves (R_k + NOISE I + 8 * 2^s_k I) w_k = h_k for one burst per record, with the covariance in
the scaled form of the record; 8 * 2^s_k is the solver's own load of 8 on every diagonal field of the record,
which keeps the record positive definite after the shift by s_k. This is a least-squares fit of the combined UW to the known UW, so the combined
sample w_k^H x estimates the transmitted symbol directly. The weights and their shift are scaled so that a
UW symbol of +-1 +-j comes out of the combiner at about +-256 +-256j (Q8).

The solver runs a fixed program on N complex MACs (N = 2 as planned, 2 to 4 after the first synthesis).
Records overlap to hide the pivot chain. A record can start at each boundary of a fixed period while
older records are still running, and at N = 2 the period is 27 cycles and a record takes 74 cycles from
``solve_start`` to ``solve_done``. The solver reads each word of a record at least one cycle after the
scheduler's write. It writes the burst's weights, shift and two copied words into the burst's entry of
``u_wgt`` and then reports the entry to the combiner. Its method, fixed-point formats and cycle schedule
are in section Weight solver below.

Combining and demodulation
==========================

``bd_combiner`` queues up to four announced groups in the order of their announcements. Each burst
position k has a live bank and a spare bank of weights. When the solve of a burst ends, the combiner
reads the burst's seven words from ``u_wgt`` into its spare bank and starts the burst at its next slot of
the round, without waiting for the other bursts of its group. The bursts of a group start only after the
previous group has issued its last sample. The round is fixed at four core cycles, cycle 4r + k serving
burst k, so the combiner produces at most one combined sample per core cycle. Each burst reads
2(8 + P) + 1 sample times, from t_k - 1 to its last payload sample, from all four snapshots, and never reads
a sample time that capture has not written for all four beams.

The combined samples go through ``bd_interp`` (two samples per symbol to one, at the burst's fractional
delay), ``bd_derotate`` (residual phase from the eight combined UW symbols, then a decision-directed
phase and frequency loop over the payload, per burst) and ``bd_demap`` (max-log LLRs for QPSK, 8PSK and
16QAM, saturated to 6 bits). The combined UW sets the phase reference only. Eight symbols cannot measure
the frequency well enough for a long 16QAM payload, so the loop acquires it over the payload.

LLR output
==========

``bd_llr_out`` crosses the beats into clk_dec through a 32-entry asynchronous FIFO and drives the east
pins from flops. A two-entry skid buffer behind the output registers lets the port move one beat per
clk_dec cycle while ``llr_ready`` drives only load enables. The combiner takes a sample only when the
FIFO has room for everything in flight behind it, so a beat is never refused inside the block.

Losses
======

A planned burst is either delivered with its full beat count or not delivered at all. Once the
combiner has started a burst, it completes it, and symbols whose samples were lost are sent as
erasures. Only a reset of clk_core or clk_dec can cut a burst short. The interface specification gives
every case in which a burst is not delivered and the counter that records it. The main ones are a group
whose lag window overlaps the previous group's, a group whose window closes while all four group slots of
``u_est`` and ``u_wgt`` are busy, and a group that is lapped in the snapshots before the combiner starts it.

***************
Block structure
***************

================= =========== ======================================================= ============ ============
Unit              Clock       Job                                                     Cells (est.) Cells (unit
                                                                                                    synthesis)
================= =========== ======================================================= ============ ============
``bd_capture``    smp, core   pin registers, sample and slot counters, FIFO,                 1,500 not measured
                              snapshot writes, lapping check
``bd_scheduler``  core        plan fetch, slot numbering, lag windows, group slots,          1,500        2,266
                              records in start-time order, start queue, firmware
                              access to ``u_est``
``bd_correlator`` core        four UWs on four beams, own-beam metrics, whole-window         6,000        8,613
                              maximum, channel vectors, fractional delay, result bank
``bd_covariance`` core        running 8-sample 4x4 covariance, latched per burst at          5,000       20,595
                              its peak, scaling, result bank
``bd_solver``     core        one burst solve per record with N complex MACs,                9,000       42,537
                              overlapped records
``bd_combiner``   core        four snapshot read buses, live and spare weights per           7,000       13,308
                              burst, four complex multipliers, adder tree
``bd_interp``     core        timing interpolation                                           2,500        1,187
``bd_derotate``   core        residual phase, payload phase and frequency loop               2,500        5,913
``bd_demap``      core        max-log LLRs                                                   1,500        2,268
``bd_llr_out``    core, dec   FIFO, skid buffer, output registers                            1,000 not measured
``bd_regs``       ctl, core   register port, crossing into the core, plan staging,           1,500 not measured
                              counters
``bd_clkctl``     ctl, each   root clock gates, stop and restart sequencers, reset             500 not measured
                              synchronizers
total                                                                                       39,000
================= =========== ======================================================= ============ ============

The unit syntheses (Booth multipliers, typical library, each unit on its own) are those of the unit sections;
``bd_solver`` at N = 2 is synthesized alone with the flow's own script at ``ss_100C_1v60``, since its lanes'
full adders map to the kit's full-adder cell only there. The whole block synthesizes to 122,446 cells in the flow
(116,600 logic cells, buffers and ties aside; run synth-4), against the 39,000 planned, mostly in the solver,
the covariance and the combiner. N = 2 gives the smallest solver,
so the planned size is corrected to the measured one rather than met.

Every kit object sits behind a wrapper. ``bd_sram_512x32`` wraps sky130_sram_2kbyte_1rw1r_32x512_8,
``bd_sram_256x32`` wraps sky130_sram_1kbyte_1rw1r_32x256_8, ``bd_clock_gate`` wraps
sky130_fd_sc_hd__sdlclkp_4, and ``bd_sync`` and ``bd_reset_sync`` are the two-flop synchronizers. The
RAMs are instantiated in the top level.

********
Memories
********

============================ ======== ================================ ============================ ===========================================
Instance                     Macro    Port 0 (read and write)          Port 1 (read)                Contents
============================ ======== ================================ ============================ ===========================================
``u_snap0`` to ``u_snap3``   512x32   capture writes                   combiner reads               one beam, address = sample time mod 512
``u_est``                    256x32   scheduler writes, firmware reads solver reads                 16 burst entries of 16 words (records)
``u_wgt``                    256x32   solver writes, firmware reads    combiner reads               16 burst entries of 16 words (weights)
``u_plan``                   256x32   firmware reads and writes        scheduler reads              128 slot descriptors of two words
============================ ======== ================================ ============================ ===========================================

The macros take address and enable at a rising edge and present read data after the following falling
edge. A user flop captures it at the next rising edge, and no logic stands before that flop. A read and
a write of one address in the same cycle on the two ports return undefined data, so the RTL keeps them
apart. The interface specification states the outcome wherever two requests meet on one RAM.

The macros have typical Liberty only. Their slow and fast timing is the typical view with the sign-off
derate of 10%, so every timing figure that depends on a macro is an estimate.

Burst entries
=============

Burst k of the group in group slot g uses entry e = 4g + k, at words 16e to 16e + 15 of both ``u_est``
and ``u_wgt``. Only detected bursts get an entry written. The scheduler writes record word c in cycle c of
the record, and the solver reads a word no earlier than one cycle after its write. Complex values are
{re, im} with 16 bits each, the real part in bits 31:16. Bits not named are 0, and words marked "not
written" keep their old contents.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Word
     - ``u_est`` (record)
     - ``u_wgt`` (weights)
   * - 0
     - D'0 in bits 31:16, D'1 in bits 15:0
     - w_k,0
   * - 1
     - D'2 in bits 31:16, D'3 in bits 15:0
     - w_k,1
   * - 2
     - R'01
     - w_k,2
   * - 3
     - R'02
     - w_k,3
   * - 4
     - R'03
     - wshift_k in bits 4:0
   * - 5
     - R'12
     - copy of record word 13
   * - 6
     - R'13
     - copy of record word 8
   * - 7
     - R'23
     - not written
   * - 8
     - P in bits 23:16, s_k in bits 4:0
     - not written
   * - 9 to 12
     - h_k,0 to h_k,3
     - not written
   * - 13
     - timing word
     - not written
   * - 14, 15
     - not written
     - not written

D' and R' are the burst's covariance with NOISE added to the diagonal, shifted right by the burst's own
block exponent s_k so that every term fits 16 bits (section Normalization and latch of the front end).

.. list-table:: Timing word
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 31
     - 1, detected
   * - 30:29
     - modulation from the plan
   * - 28:25
     - fractional delay in eighths of a sample, signed, -4 to +4
   * - 24:17
     - tag from the plan
   * - 16
     - 0
   * - 15:0
     - t_k, the sample time of UW sample 0 in the core's 16-bit count. The count starts at 0 with the
       first word after start-up. After a ``rst_core_n`` it starts again from the sample index of the
       next word, so it then differs from the count since start-up by a multiple of 512. After a
       ``rst_smp_n`` the index starts again at 0, and at the restart word the count moves up to the next
       multiple of 512, or stays if it is one.

******
Clocks
******

The four clocks are mutually asynchronous.

=========== ======== =============== ============ ================== ===================================
Clock       Period   Shift period    Pin edge     Root gate          Domain
=========== ======== =============== ============ ================== ===================================
clk_core    11.36 ns 40 ns           south        yes                every core unit and all 14 RAM
                                                                     clock pins
clk_smp     12.5 ns  40 ns           west         yes                capture pin registers, counters,
                                                                     FIFO write side
clk_dec     13.33 ns 40 ns           east         yes                FIFO read side, skid buffer, LLR
                                                                     output registers
clk_ctl     40 ns    40 ns           north        never gated        register port, clock control
=========== ======== =============== ============ ================== ===================================

Each crossing is constrained with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``,
each with a written reason. No clock groups are declared, because they would remove the bound on the
crossings that sign-off checks. Gray pointers get one period of the faster clock.

*******
Latency
*******

The customer's limit is 200 core cycles from the last UW sample of a burst at the west pins to that
burst's first combined sample, without contention. The count starts at the clk_smp edge that registers
the word of the burst's own beam at UW sample t + 15, and ends at the core edge that loads the burst's
first combined sample (sample time t - 1) into the combiner's output register. "Without contention"
means that the solver and the combiner are idle when the burst's record starts (the cycle of its first write
into ``u_est``) and ``llr_ready`` is high. A burst whose record queues behind the records of other bursts, of its
own group or of an earlier one, is in contention for the solver, and its latency is reported but not bound. A
queued burst must still be read from the snapshots before capture overwrites its samples, and no burst may be
lost in the sustained workload. The latency script (``make latency``) binds the limit to the uncontended bursts,
reports the queued ones apart, checks every snapshot read against the words counted at the west pins, and checks
that the workload run loses no burst.

The longest uncontended case is a lone burst at lag -8: its last UW sample is N + 7, but its group closes
only after the beam 3 word of N + 22, 15 sample times later plus the words of the remaining beams. The
table also shows the fourth of four bursts at lag -8, whose record starts three solver periods after the
first. Every figure except the two derived ones is the unit's own, from its section below.

.. list-table::
   :header-rows: 1
   :widths: 58 12 12 18

   * - Step (core cycles)
     - Lone burst, beam 0
     - Fourth of four, beam 3
     - Source
   * - Wait for the beam 3 word of N + 22 at the pins (15 sample times, plus 12.5 ns per later beam)
     - 69.3
     - 66.0
     - derived
   * - Capture, from the pin edge to the word presented in the core (three clk_smp stages, three core
       edges of pointer crossing, two core stages), at most
     - 8.3
     - 8.3
     - Capture
   * - Last word of the window presented to the first record's ``solve_start``
     - 10
     - 10
     - Front end, Latency
   * - Starts of the records ahead, one solver period (27 cycles at N = 2) each
     - 0
     - 81
     - Weight solver, Records and timing
   * - ``solve_start`` to ``solve_done``, N = 2
     - 74
     - 74
     - Weight solver, Records and timing
   * - ``solve_done`` to the first combined sample (seven weight words, wait for the burst's slot of
       the round, pipeline)
     - 21
     - 21
     - Back end, Latency
   * - Total
     - 182.6
     - 260.3
     -

The lone burst takes 182.6 core cycles and meets the limit with 17 cycles to spare. The fourth of four
bursts at lag -8 takes 260.3 cycles, because the solver accepts a record every 27 cycles at N = 2 and
needs 74 cycles for one. A per-record solve needs at least 32 complex products, so two lanes cannot take
a record every 14 cycles, the pace at which the records are written. N = 4 (a period of 16 cycles and
60 cycles per record) would bring the fourth burst to 213.3 cycles at about 18,000 more cells. Every burst
still fits the snapshot by a wide margin, because 260 core cycles are 59 sample times of the 512 that a
snapshot holds. The latency script measures every burst of the workload and lagspread runs and reports
the lone-burst and the queued figures apart.

**********
Throughput
**********

The shortest slot is 28 samples (a 14-symbol burst, P = 6), so back-to-back shortest slots bring one
group every 28 x 4.4 = 123.2 core cycles, or 714,000 groups a second. Every stage must keep that pace
with four bursts in every group.

===================================== ======================================== ==================
Stage                                 Work per group                           Core cycles
===================================== ======================================== ==================
Record writes into ``u_est``          4 records of 14 words                    56
Solver, N = 2                         4 records, one every 27 cycles           108
Combiner, shortest slot               4 bursts x 29 sample times               116 to 120
Weight loads                          4 x 7 words, behind the running group    28 (hidden)
LLR port                              24 beats, one per clk_dec cycle          28 (24 at clk_dec)
===================================== ======================================== ==================

The combiner is the closest stage, 3.2 to 7.2 cycles inside the group interval. It produces at most one
sample per core cycle, so the core sends at most 44 M beats/s into the LLR FIFO. The port itself moves
one beat per clk_dec cycle (75 M beats/s). The heaviest plan, a 120-symbol payload in a 256-sample
slot on all four beams, needs 37.5 M beats/s, so the decoder must hold ``llr_ready`` high for at least
half of its cycles on average. The dense phase of the workload run measures the group rate as
``FIGURE group_rate_kgps``, and the goal ``bench_group_rate_kgps`` is at least 690.

At this pace no stage starts a group from idle. When a window closes, the previous group's records are still
in the solver, so the group's first record waits for the solver's next period boundary. The combiner starts
the bursts of a group only after the previous group has issued its last sample, so the first bursts of a group
wait in their spare banks and the last one may wait as well. The groups still leave the combiner 123.2 cycles
apart, but these waits lengthen the time that a group holds its group slot, which section Group slots and the
snapshot derives.

The front end holds a closed group in its result bank for 2 + 14n cycles after the close, for n detected
bursts, because record writes never wait for the solver. Lag windows of accepted groups close at least
18 sample times apart, so only a jump of the sample stream can bring a close while the bank is still
busy, and that group is dropped. A solver that falls behind leaves the starts waiting in their queue of
16 entries, which keeps group slots taken longer, so later groups are dropped at their close for want of a
free group slot (see the interface specification, section Collisions).

****************************
Group slots and the snapshot
****************************

A group holds one of the four group slots of ``u_est`` and ``u_wgt`` (four burst entries) from its window
close until the combiner has taken its last sample. Nothing uses the slot before the close, so the UW offset O
does not enter the hold time. The table counts every wait of a group of four detected bursts in back-to-back
shortest slots at N = 2.

=============================================================== ============
Step                                                            Core cycles
=============================================================== ============
close to the first record's ``solve_start``, solver idle        4
wait behind the previous group's records for a solver period    0 to 26
starts of the three later records, one period each              81
last record, ``solve_start`` to ``solve_done``                  76
weight load and the wait for the burst's slot of the round      11 to 14
wait behind the previous group's last sample                    0 to 11
last burst, 2 (8 + P) + 1 = 29 sample times at one per round    116
total                                                           288 to 328
=============================================================== ============

The two waits come from the same previous group, and a record that waits longer for the solver finds the
combiner free sooner. Traced in the offsets run of the testbench (16 groups at each of O = 17, 18, 19 and 20),
the RTL held each group slot for 287 to 316 cycles. The group four slots later closes 492.8 cycles (4 x 123.2)
after this group's close, so at least 164 cycles remain at any O. A group whose close finds no free slot is dropped and
its bursts are counted as lost.

A window waits in the scheduler's window queue from its descriptor fetch to its close, about 4.4 (O + 23)
cycles. The queue has four entries, and a fetch that finds it full is refused. A fetch judged in the same cycle as
the close of the group four slots earlier still finds four entries. With back-to-back slots of L samples, O + 23
must therefore stay below 4L, which allows O up to 88 samples for the shortest slots.
This bound is derived, and only O of 17 to 20 has been simulated with those slots.

The combiner starts reading a burst at most about 58 sample times after the burst's UW ends, far from the
512-sample depth of the snapshots and from the 508-sample limit at which it erases samples. Only a
stall of the LLR port, for about 22 us, can lap a burst that is waiting or running.

*********
Floorplan
*********

Every macro stands against a die edge, and the standard cells form one rectangle with no logic enclosed
between macros. The first floorplan put the snapshot cluster, ``u_est`` and ``u_wgt`` in a band across the
middle of the die. That band cut the logic into strips, so the clk_core trunks ran 2.1 to 2.4 times their
bounding box round the macros and clk_core insertion reached 7.3 to 9.0 ns at ss_100C_1v60 (run record
Sign-off 8), and the solver, pressed against ``u_wgt``, overflowed at global route. The arrangement below
replaces it.

.. figure:: images/grt-A3.png
   :width: 100%

   Run grt-A3: macros and the placed units (picture made by flow/image.tcl from the placement stage)

Die size
========

The core holds the standard cells and the macros at 46% utilization, 1.5:1 with the long edges north and
south, and the core sits 10.88 um (y) and 16.1 um (x) inside the die. The macros cover 4 x 683.1 x 416.54 um
plus 3 x 479.78 x 397.5 um, which is 1,710,292 um2. The floorplan script reads the cell area of the
synthesized netlist and adds the scan flops, so the die follows the synthesis. If the area gives a core
lower than the snapshot column needs, the core is raised to the column's height and widened to keep 1.5:1. With
the present RTL the column sets the core, and the floorplan stands at 45.9% utilization; at 45% the cells alone
would give a die of 6,866,330 um2, over the specification's goal.

========================= ==================== =======================================
Quantity                  Value                Source
========================= ==================== =======================================
cell area, synthesized    1,143,327 um2        run signoff-13 (``map -D 6000``)
cell area with scan flops 1,314,458 um2        run signoff-13
core at 46%               6,575,543 um2        (cells + macros) / 0.46
core width at 1.5:1       3,140.9 um           whole sites of 0.46 um
core width after raising  3,145.9 um           1.5 x the core height
column height needed      2,096.2 um           4 x 416.54 + 2 x 40 + 2 x 95 + 120 + 40
core height               2,097.1 um           raised from 2,094.4 for the column
die                       3,178.1 x 2,118.9 um 6,734,113 um2 (goal 6,820,000 um2)
========================= ==================== =======================================

Snapshot column
===============

The four snapshot RAMs stand in one column 20 um inside the west core edge, alternately upright (R0) and
mirrored (MX) from the south. In R0 the read port's data (``dout1``), two of its address bits and its clock run
along the top edge. The write port's data, mask and two address bits run along the bottom edge, with the write
port's other seven address bits, select, write enable and clock on the west edge within 185 um of the bottom.
Seven of the read port's nine address bits lie on the write side: two on the bottom edge at its east end and five
on the east edge within 100 um of the bottom. So the read ports of ``u_snap0`` and ``u_snap1`` face each other across the first
read channel, those of ``u_snap2`` and ``u_snap3`` across the second, and the write ports of ``u_snap1`` and
``u_snap2`` share the middle channel, where the capture stage and the west pins are. The write ports of
``u_snap0`` and ``u_snap3`` face the core edge across a routed channel. Their buses (about 47 wires each with
select and write enable) leave the write logic in the logic rectangle, run along its west edge on met2 and met4,
and turn west into the outer channels. The read address of each RAM enters at the east end of its write-side
channel, next to the logic rectangle.

Each channel is sized from the wires that it carries along its length, on met3 at 0.68 um pitch with the
10% that global route holds back, and from the rows that its cells need. A row under 14 um gets no tap, so a
routed channel is either wider than 34 um (two 10 um halos and 14 um of rows) or carries no rows.

============= ====== ===================================================================================
Channel       Height Derivation
============= ====== ===================================================================================
west          20 um  The 10 west-edge pins of each RAM turn onto met2 (0.46 um pitch, 4.6 um for 10
                     wires) and run to the nearest horizontal channel, beside the 10 um halo. No rows.
south, north  40 um  Outer write port: 32 data, 4 mask, 4 address and the 10 pins that come round the
(outer)              corner from the west channel, 50 wires, 37.8 um of met3. No cells.
read (two)    95 um  Two read buses of 32 bits face each other. The combiner's 64 half-cycle capture
                     registers sit within 125 um of the pins (27.6 fF pin limit at 0.2 fF/um), and the
                     64 captured bits run east on met3 (48.4 um of track) over 75 um of rows.
write         120 um Two write ports (80 wires, 60.4 um of met3), the 26 west pins and the capture stage
(minimum)            (``bd_capture`` and the write side of its FIFO, about 2,800 cells) in rows below them.
slack         40 um  Each RAM's pin edge is aligned 0.8 to 1.5 um beyond a 6.9 um global-route line, which
                     moves it up by up to 15 um. The four moves took 22.5 um in run place-10, and the
                     script stops if less than 40 um is left above ``u_snap3``.
============= ====== ===================================================================================

North RAMs
==========

``u_est``, ``u_wgt`` and ``u_plan`` stand along the north edge east of the column, mirrored so that their read
ports (``dout1``) face the logic, with ``u_plan`` at the east end nearest the register pins. The solver
reads ``u_est`` and writes ``u_wgt`` from the rows below them. Port 0 of each faces the core edge across a
routed channel of 40 um. Seven of each read port's eight address bits lie on the north edge and the east edge
near it, so they reach the logic through the gap east of the RAM. ``u_plan``'s port 0 carries 74 wires (32 data in, 32 data out, 4 mask, 5 address and
its clock), which split east and west along the channel to the gaps beside it, 37 wires or 27.9 um of met3
each way.

The gaps between the north RAMs share the band's width equally, with 40 um east of ``u_plan``. A gap carries
half of each neighbour's port 0 bus (37 wires each way), the west-edge port 0 pins (9) of one RAM and the read
address and select (8) of the other, 91 vertical wires or about 31 um on met2 and met4. The gap between
``u_wgt`` and ``u_plan`` also takes the 86 register pins, 177 wires or about 60 um. The least gap is therefore
90 um with two 10 um halos, and the band leaves each gap about 321 um. The gaps and the channel above the
RAMs keep their rows, outside the RAMs' halos: the register port reaches the three RAMs through port 0, whose
pins face the core edge, and with the band blocked every repeater of those nets stood south of the RAMs (run
signoff-10: the ``u_est`` read into ``u_regs`` 0.803 ns short, ``dout0`` loads up to 237.7 fF against
27.56 fF). Run grt-N1 gave the band rows and took those paths and loads out of the failing set at global
route. Only the routed channels south and north of the column carry a placement blockage (run record
Placement 10 found 470 cells in routed channels under soft blockages).

Logic rectangle and pins
========================

The logic rectangle spans the core east of the column's halo and south of the north RAMs' halo, 2,432.8 x
1,648.0 um (4.01 mm2). With 1.22 mm2 of cells it starts at 31% utilization, and the read and write channels
add 0.18 mm2 of rows, and the band of the north RAMs the rows of its gaps and of the channel above them. Interpolation, derotation and demapping run east to the LLR pins, and the clk_dec domain
stays at the east edge.

===== ============================================================================ =====
Edge  Pins                                                                         Count
===== ============================================================================ =====
west  ``clk_smp``, ``rst_smp_n``, ``smp_*``, beside the write channel, so that the 26
      capture registers sit at the pins
east  ``clk_dec``, ``rst_dec_n``, ``llr_*``, within 100 um of the logic            37
      rectangle's middle height
north ``clk_ctl``, ``rst_ctl_n``, ``reg_*``, in the gap between ``u_wgt`` and      86
      ``u_plan``
south ``clk_core`` within 5 um of the middle of its sinks' span (x = 1,599 um),    20
      with ``rst_core_n``, ``test_mode``, ``scan_en`` and ``scan_in`` up to 150 um
      west of it and ``scan_out`` up to 150 um east
===== ============================================================================ =====

That is 169 signal pins. Signals route on met1 to met4, and met5 carries only power. The floorplan check
(``flow/check_floorplan.tcl``) tests the orientations, the column's order and channels, the north RAMs' edge
channel and gaps, that the logic rectangle holds no macro and no logic lies outside it, the column
channels and the band of the north RAMs (clear of their halos), the placement blockages over the column's routed
channels, the pin sides, the west and north pin windows, the
clk_core pin position, and the layers. Its bad input
(``make check-floorplan-bad``) moves ``u_wgt`` into the logic, turns ``u_snap1`` upright and moves the clk_core
pin east, and the check must fail on each.


***************
Clock structure
***************

Each of clk_smp, clk_core and clk_dec passes through one root gate (``bd_clock_gate``) right after its
pin. The gate's enable comes from a flop on the rising edge of the ungated clock, and the gate's latch
takes it while the clock is low, so the gate passes or blocks whole pulses. No gated-root pulse is
therefore shorter than the incoming high phase, which meets the limit of 45% of the period. The ungated
branch of each domain holds only the reset synchronizer, the stop request synchronizer, the enable and
stopped flops, the restart marker (clk_smp) and the reset handshake flops of the asynchronous FIFOs.
clk_ctl has no gate.

======== ========================= =============== ============= =====================================
Clock    Root gate location        Insertion limit Skew limit    Tree target
======== ========================= =============== ============= =====================================
clk_core centre of its gated sinks 3.5 ns          0.6 ns        balanced over cells and RAM pins
clk_smp  at its west pin           3.0 ns          0.6 ns        short, capture stage at the west pins
clk_dec  at its east pin           3.0 ns          0.6 ns        about 1 ns, for the east budget
clk_ctl  none                      3.0 ns (flow)   0.6 ns (flow) register port at the north pins
======== ========================= =============== ============= =====================================

The clk_ctl targets are the flow's own, since the customer sets none for that clock.

The clk_core sinks span the whole core: the snapshot RAMs' port 0 clock pins lie on the west edge of the
column (x = 36 um), and the logic rectangle reaches the east edge (x = 3,162 um). The clk_core pin therefore
sits on the south edge under the middle of that span (x = 1,599 um), and the flow places the root gate at the
centre of its gated sinks, about 1,000 um north of the pin. The trunk from the pin to the gate and every
branch of the tree below it run inside the logic rectangle or along a column channel, so no trunk crosses a
macro. The longest path runs from the pin to the port 0 clock of ``u_snap3`` (36, 2,009 um), 1,563 um west
and 2,009 um north, about 3.6 mm.

The tree below the gate has four region levels (the whole sink set, then three splits into 2 x 2 by sink
count) and a leaf level. A region whose children are regions drives each child through a buffer of its own at
the region's centre, so the wire to the four quadrants (3,550 um with the bar of the H, 0.74 pF) is cut into four
nets of about 0.19 pF. A region whose children are leaves drives its leaves through one buffer: at the fourth
level a region holds about 320 sinks in 16 leaves within about 300 x 200 um, 0.22 pF. The branch level between
region and leaf buffers of the first floorplan is dropped, since it only added a stage there. A buffer that would
land on a macro or its halo is moved to the nearest side of it.

The estimate below chains the stages in OpenSTA with the sky130_fd_sc_hd Liberty of each corner, each net a lumped
load of 0.2 fF/um of wire and its pins, and slews propagated from a 0.1 ns edge at the pin. The wire's own RC adds
under 20 ps on the longest net (1.3 mm of met4 at 0.19 pF).

=================== ======================================== ======= ============= =============
Stage               Load                                     pF      ss (ns)       tt (ns)
=================== ======================================== ======= ============= =============
pin buffer          trunk to the gate, 1,000 um              0.20    0.44          0.28
root gate           four region-1 buffers beside it          0.06    0.59          0.31
region 1            one quadrant's wire, about 900 um        0.20    0.47          0.27
region 2            one sub-quadrant's wire, about 450 um    0.12    0.39          0.22
region 3            four region-4 buffers, about 900 um      0.22    0.46          0.27
region 4            16 leaves, about 900 um                  0.23    0.51          0.29
leaf                20 sinks within 100 um                   0.10    0.45          0.26
total                                                                3.31          1.90
=================== ======================================== ======= ============= =============

The estimate leaves 0.2 ns at ss_100C_1v60 for the padding that balances early leaves and for wire beyond the
lumped loads, so clk_core may still miss 3.5 ns at that corner, and the typical and fast corners have room. With
one buffer a region (the first floorplan's tree without its branch level) the same chain gives 4.34 ns at ss and
2.47 ns at tt, because the first region buffer drives 0.75 pF with a 1.14 ns slew.

The ungated clk_core registers (reset and stop synchronizers, the FIFO reset handshakes) are moved beside the gate,
and each group of them gets a chain of small buffers that delays it to the mean arrival of the gated sinks, so the
skew limit of 0.6 ns holds over gated and ungated sinks together. The clock report (``flow/clock_report.tcl``)
measures insertion and skew over every sink of each domain, RAM clock pins included.

Clock-pin slew at tt_025C_1v80 must stay within 150 ps. A clkbuf_16 gives about 1 ns of output slew per pF at
that corner, almost regardless of its input slew (0.117 ns at 0.1 pF with a 0.1 ns input, 0.128 ns with a 0.8 ns
input). A leaf of 40 sinks within 150 um carries about 80 fF of pins and 660 um of wire (0.13 pF), 0.21 pF in
all, which is why signoff-8 found 6,131 clock pins over the limit. A leaf therefore takes at most 20 sinks
within 100 um (40 fF of pins and about 310 um of wire, 0.10 pF, 0.11 ns). Branch nets stay under 0.2 pF, so
that no leaf buffer's input exceeds 0.25 ns at tt.

************
Port budgets
************

Every port budget counts clock insertion, because the external delays are given against the clock pin.

======================= ================== ================================================================
Port group              External delay     Budget inside the block (ss, 3% uncertainty)
======================= ================== ================================================================
west inputs, clk_smp    5.6 ns max,        setup leaves 12.5 - 5.6 - 0.375 = 6.525 ns plus insertion for
                        1.0 ns min         the input route. For hold the input path must exceed the
                                           insertion plus hold time less 1.0 ns, so the flow adds delay
east outputs, clk_dec   8.67 ns            13.33 - 8.67 - 0.40 = 4.26 ns for insertion, clock-to-out and
                                           the route
``llr_ready``, clk_dec  8.67 ns            4.26 ns plus insertion for the route and the load enables
north ports, clk_ctl    20 ns in and out   40 - 20 - 1.2 = 18.8 ns each way
======================= ================== ================================================================

The east budget is the tight one. With a clk_dec tree of about 1 ns and outputs straight from flops at
the edge, about 3 ns remain for clock-to-out and the route after the 5% OCV derate. The capture
registers on the west sit at the pins, and the 1.0 ns minimum input delay is less than the clk_smp
insertion, which is why the flow adds hold delay there.

**********************
Power grid and IR drop
**********************

The grid has met1 rails, met4 straps and met5 straps. Each RAM joins it through its met4 supply pins
with met5 straps over the macro. The block is fed over its met5 straps at their west and east ends, as it will
be in the chip (``flow/power_sources.tcl``). Static IR drop must stay within 3% on each rail (VPWR and VGND),
with every RAM at 8 mW (56 mW for seven) and the cells at the activity of the workload run.

The drops of the levels of a hierarchy add, so the 3% is shared between this block's grid, from its met5
straps to any cell or macro pin, and the chip's grid down to those straps. The block's grid is sized for a
predicted drop under 2% (36 mV of 1.8 V, 32 mV of the 1.60 V slow corner), which leaves the chip at least 1%.

Strap pitch
===========

Each level of the grid carries its current over a span set by the level above it, so its drop grows with the
square of that span. With J the current per unit area and a strap of width w and sheet resistance R fed from both
ends over a span L, the drop at its middle is J p (R / w) L^2 / 8, where p is the strap pitch.

=========== ================= ================================================= ==============
Level       Span              Drop with the first build's grid                  Share of 1.8 V
=========== ================= ================================================= ==============
met5 straps die width, 3.2 mm 1.6 um wide at 27.2 um, 0.0285 ohm/sq             0.77%
met4 straps met5 pitch, 27 um 1.6 um wide at 27.14 um, 0.047 ohm/sq             under 0.01%
met1 rails  met4 pitch        0.48 um wide, 0.125 ohm/sq, 2.72 um of cells each under 0.01%
=========== ================= ================================================= ==============

The met5 row is measured: signoff-8 read 13.89 mV (0.77%) on VPWR, and its map rises as a parabola from 2.7 mV at
the west and east edges to 13.9 mV in the middle of the die. The lower levels follow from the formula. The cells
draw 250 mW of the 306 mW that signoff-8 reported over about 4 mm2, 35 nA/um2 at 1.8 V, and twice that is taken
for the densest logic. A met1 rail then carries 0.19 uA/um, and over a met4 pitch of 108.56 um it drops
0.19 uA/um x 0.26 ohm/um x 108.56^2 / 8 = 0.07 mV. A met4 strap at that pitch drops 0.002 mV between met5 straps.
The predicted drop is therefore 13.9 + 0.1 = 14 mV (0.78%), and the met4 pitch could grow much further before
the lower levels mattered. On the revised floorplan, with met4 straps at 108.56 um, run signoff-10b read 14.4 mV
(0.80%) on VPWR and 14.5 mV on VGND.

The met4 straps are laid at 108.56 um (four times 27.14 um), 1.6 um wide, in VPWR and VGND pairs. That gives
back three quarters of the grid's met4 tracks and still puts six strap pairs across each 683 um column channel.
The met5 straps stay at 27.2 um, because met5 carries no signals and the drop is theirs. The met1 rails then
carry at most 108.56 x 2.72 um of cells to a via stack, 0.01 mA at twice the mean current density, against the
0.29 mA of one via1 cut and the 1.3 mA that a 0.48 um rail may carry (technology LEF). A pair of straps takes about
six met4 tracks, so the met4 grid now takes 6 of 118 vertical tracks in each 108.56 um (5%) where it took 6 of
29.5 (20%). Measured on the power grid databases (``runs/pdn-tracks.tcl``), the 1,522 met4 tracks across the
solver's region under ``u_est`` and ``u_wgt`` (1,000 to 2,400 um by 900 to 1,650 um) lose 78 to the straps (5.1%),
where the first build's grid took 283 of them (18.6%), so 205 vertical tracks come back there.

****
Scan
****

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) every clock runs at 40 ns from its own pin, the
root gates are forced open through their test enable, and the reset synchronizers are bypassed to the
pins. A ``test_mode`` bypass also follows each per-unit reset retiming flop, so no shifted value reaches
a reset pin.

====== ======== =====================================================
Chain  Clock    Contents
====== ======== =====================================================
0 to 4 clk_core core flops, balanced within 1 flop across the five
5      clk_smp  clk_smp flops
6      clk_dec  clk_dec flops
7      clk_ctl  clk_ctl flops
====== ======== =====================================================

Chains never mix domains, so no lockup latch is needed. No chain ends on the first stage of a
synchronizer. ``scan_out`` is tied low in the RTL until the flow stitches the chains. The scan shift
simulation shifts a pattern through every chain of the final netlist.

*****
Units
*****

.. include:: units/frontend.rst

.. include:: units/solver.rst

.. include:: units/backend.rst

.. include:: units/infra.rst
