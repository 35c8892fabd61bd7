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

Because samples and slot strobes are counted on the clk_smp side, a stop or reset of the core loses no
count. Words that the FIFO cannot take while the core is stopped are dropped, and the next word that gets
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

``bd_solver`` solves (R_k + NOISE I) w_k = h_k for one burst per record, with the covariance in the
scaled form of the record. This is a least-squares fit of the combined UW to the known UW, so the combined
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
whose lag window overlaps the previous group's, a group that finds all four group slots of ``u_est`` and
``u_wgt`` busy, and a group that is lapped in the snapshots before the combiner starts it.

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
``bd_solver``     core        one burst solve per record with N complex MACs,                9,000       27,236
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

The unit syntheses (Booth multipliers, typical library, each unit on its own, ``bd_solver`` at N = 2) are
those of the unit sections. The whole block synthesizes to 94,552 cells in the flow (run place-2), against
the 39,000 planned, mostly in the solver, the covariance and the combiner. N = 2 gives the smallest solver,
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
     - t_k, the sample time of UW sample 0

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
means that the solver and the combiner are idle when the burst's record starts and ``llr_ready`` is
high. A burst whose record queues behind the records of other bursts, of its own group or of an earlier
one, is in contention for the solver, and its latency is reported but not bound.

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

The front end holds a closed group in its result bank for 2 + 14n cycles after the close, for n detected
bursts, because record writes never wait for the solver. Lag windows of accepted groups close at least
18 sample times apart, so only a jump of the sample stream can bring a close while the bank is still
busy, and that group is dropped. A solver that falls behind leaves the starts waiting in their queue of
16 entries, which keeps group slots taken longer, so later groups are refused for want of a free group
slot (see the interface specification, section Collisions).

****************************
Group slots and the snapshot
****************************

A group holds one of the four group slots of ``u_est`` and ``u_wgt`` (four burst entries) from its
descriptor fetch at the slot word until the combiner has taken its last sample. Without contention and
with four detected bursts this takes about 4.4 (O + 22) + 3.3 + 187.3 + 4 (2 (8 + P) + 1) core cycles,
the 187.3 being capture, front end, the starts of the three earlier records, the solve, the weight load and
the wait for the round slot from the latency table. With back-to-back shortest slots, a group's slot must
be free again four slots later (492.8 cycles), so the UW offset O of such a plan must stay at or below
about 20 samples with the solver as it stands. A group that finds no free slot is refused and its bursts
are counted as lost.

The combiner starts reading a burst at most about 58 sample times after the burst's UW ends, far from the
512-sample depth of the snapshots and from the 508-sample limit at which it erases samples. Only a
stall of the LLR port, for about 22 us, can lap a burst that is waiting or running.

*********
Floorplan
*********

Die size
========

The core area holds the standard cells and the macros at 45% utilization. The die is a 1.5:1 rectangle,
long edges north and south, and the core sits 10 um inside it on every side. The macros cover
4 x 683.1 x 416.54 um plus 3 x 479.78 x 397.5 um, which is 1,710,292 um2. The cell area is taken from
the estimate now and from the measured area as the flow provides it.

================== ================ ============= ================ ====================== ==================
Basis              Cell area (um2)  Macros (um2)  Core area (mm2)  Die W x H (um)         Core W x H (um)
================== ================ ============= ================ ====================== ==================
estimate           510,900          1,710,292     4.936            2,746.0 x 1,830.7      2,726.0 x 1,810.7
first synthesis    1,026,618        1,710,292     6.390            3,127.5 x 2,086.2      3,095.3 x 2,064.5
run place-2        1,175,451        1,710,292     6.420            3,134.0 x 2,091.7      3,101.8 x 2,069.9
================== ================ ============= ================ ====================== ==================

The estimate takes 39,000 cells at 13.1 um2 on average. The floorplan script reads the cell area of the
synthesized netlist and adds the scan flops, so the die follows the synthesis. The first synthesis
(142,222 cells of the first RTL, without scan flops) is recorded in the run record Synthesis 1; run
place-2 (94,552 cells, 1,018,688 um2 before and 1,175,451 um2 with scan flops) is the one placed now. The core is rounded up to whole rows (2.72 um) and sites (0.46 um).

Macro placement
===============

The RAM pins lie on the same sides in both macro sizes. In the unrotated orientation (R0), port 1 read
data runs along the top edge, with its clock, select and one or two address bits at the top right, and
the rest of its address on the right edge near the bottom. Port 0 data runs along the bottom edge, and
its clock, select, write enable and most of its address sit at the bottom left corner, mostly on the
left edge. The placement follows from these sides.

The four snapshot RAMs form a 2x2 cluster in the west half. The bottom pair is R0 and the top pair is
mirrored about the x axis (MX), so all four read data buses face one horizontal channel between the
rows. The combiner's capture registers sit under each read bus, within about 150 um of its pins, to keep
the load under the pins' 27.6 fF limit. The multiplier array sits in the middle of the channel, which is
280 um tall so that each captured bus reaches the array in one cycle (the limit is about 300 um). The
read address pins lie on the far side of each macro, so the address route runs round the outer corner.
Port 0 of each row faces the outer edge of the die, where capture writes. The two macros of a row stand
60 um apart, because that gap alone reaches the left-edge port 0 pins of one macro and the right-edge read
address pins of the other. The gap gets a soft placement blockage and never a routing blockage. The west
column stands 50 um off the west core edge, which leaves a routed channel with taps for the left-edge
pins.

East of the cluster the three 256x32 RAMs follow the data flow. ``u_est`` (R0) and ``u_wgt`` (MX) stand
side by side along the south edge, so that the read port of ``u_est`` and the write port of ``u_wgt``
both face the solver above them, and the 60 um gap between them holds the pins that the solver drives.
The record writes reach ``u_est`` port 0 from the front end in the south-west, and the combiner's load
registers for ``u_wgt`` sit beside its read pins at the south edge, with a full cycle to the combiner.
``u_plan`` (MX) stands at the north edge, its port 0 facing ``bd_regs`` and the north pins and its read
port facing south. Interpolation, derotation and demapping run east along the band at the height of the
combiner channel. The solver fills the east edge at that height, and ``bd_llr_out`` lands between the solver
and ``u_plan``, so the LLR pins sit on the east edge just below ``u_plan``.

============= =========== ===================== ======================================================
Macro         Orientation Lower-left corner     Placement rule
                          (um, core origin)
============= =========== ===================== ======================================================
``u_snap0``   R0          (50.0, 348.8)         bottom row, west
``u_snap1``   R0          (793.1, 348.8)        bottom row, 60 um east of ``u_snap0``
``u_snap2``   MX          (50.0, 1,045.3)       top row, 280 um channel above the bottom row
``u_snap3``   MX          (793.1, 1,045.3)      top row, east
``u_est``     R0          (1,536.2, 50.0)       south edge, 60 um east of the cluster
``u_wgt``     MX          (2,076.0, 50.0)       south edge, 60 um east of ``u_est``
``u_plan``    MX          (1,536.2, 1,363.2)    north edge, 50 um below the core edge
============= =========== ===================== ======================================================

The corners are those of the estimate. The cluster is centred vertically in the core, and the script
derives every corner from the core size, so they move with the measured area. Each macro has a 10 um
halo. Every row beside a macro is either removed or at least 14 um tall, so that it gets taps. Port 0 of
every macro that faces a core edge keeps a routed channel of at least 50 um to it.

Pins
====

===== ======================================================================= ======
Edge  Pins                                                                    Count
===== ======================================================================= ======
west  ``clk_smp``, ``rst_smp_n``, ``smp_*``, placed at the height of the       26
      combiner channel so that the capture registers sit at the pins
east  ``clk_dec``, ``rst_dec_n``, ``llr_*``, below ``u_plan``, next to       37
      ``bd_llr_out``
north ``clk_ctl``, ``rst_ctl_n``, ``reg_*``, above ``bd_regs``                  86
south ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``,   20
      ``scan_out``
===== ======================================================================= ======

That is 169 signal pins. Signals route on met1 to met4, and met5 carries only power.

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

======== ======================= ================ =============== ===============================
Clock    Root gate location      Insertion limit  Skew limit      Tree target
======== ======================= ================ =============== ===============================
clk_core centre of the gated    3.5 ns           0.6 ns          balanced over cells and RAM pins
         sinks
clk_smp  west pins               3.0 ns           0.6 ns          short, west edge only
clk_dec  east pins               3.0 ns           0.6 ns          about 1 ns, for the east budget
clk_ctl  none                    3.0 ns (flow)    0.6 ns (flow)   north half
======== ======================= ================ =============== ===============================

The clk_ctl targets are the flow's own, since the customer sets none for that clock.

The clk_core pin sits on the south edge below the gap between the cluster and ``u_est``, and the trunk
runs north through that gap to the root gate at the east end of the combiner channel, about 0.9 mm. From
the gate, the farthest sinks (the core logic in the south-west and north-west corners) are about 2.3 mm
away, so the longest path is about 3.2 mm. At an estimated 0.8 to 0.95 ns per mm of buffered route at ss,
plus the gate, this is 2.7 to 3.3 ns against the 3.5 ns limit. If the tree misses, placement regions
keep core logic out of the far corners before the limit is touched. The clock tree script measures
insertion and skew per domain, RAM clock pins included, and the gated-root pulse width.

The first trees did not bear this estimate out. The tree builder moves the clk_core gate to the centre of
its gated sinks, so the flow now places it there, with a clkbuf_16 at the pin. Its H-tree runs about the
width plus the height of the sink region to every sink, and at ss_100C_1v60 the first routed pass reads
4.73 to 5.68 ns with 0.95 ns of skew (run records Clock tree 2 and Route 1); the typical and fast corners
meet both limits. With trees built by the flow below the clk_core and clk_smp gates, balanced by measured delay,
clk_core reads 4.65 to 5.17 ns with 0.52 ns of skew and clk_smp at most 2.86 ns with 0.49 ns of skew at
ss_100C_1v60 on the placed database (run record Clock tree 3). Every stage of a tree across this core costs 0.4 to
0.8 ns at that corner, so clk_core stays about 1.7 ns over its insertion limit.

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
with met5 straps over the macro. The block is fed over its met5 straps, as it will be in the chip. Static
IR drop must stay within 3% on each rail (VPWR and VGND), with every RAM at 8 mW (56 mW for seven) and the
cells at the activity of the workload run.

The 3% is this block's own share, from its met5 straps to any cell or macro pin. When the block sits in
a hierarchy, the drop of every level above it adds to its own, so the chip's budget must be divided
between the levels and the chip grid down to these straps holds its share separately.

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
