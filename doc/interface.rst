===================
BeamDemod interface
===================

BeamDemod has four port groups, one per die edge, each on its own clock: the sample bus on the west
(clk_smp), the LLR stream on the east (clk_dec), the register port on the north (clk_ctl), and the core
clock, reset and scan ports on the south. The four clocks are mutually asynchronous. This document gives
what you can observe at those ports and in the registers, and the sequences that firmware follows.

Ports
=====

Every input is sampled and every output is launched on the rising edge of the clock named. Resets are
active low and assert asynchronously.

============== ===== ====== ===== ============== ==========================================================
Port           Edge  Dir    Width Clock          Meaning
============== ===== ====== ===== ============== ==========================================================
``clk_smp``    west  in     1                    sample clock, forwarded by the channelizer, 80 MHz
``rst_smp_n``  west  in     1     async          reset of the clk_smp domain
``smp_valid``  west  in     1     clk_smp        a word is present
``smp_beam``   west  in     2     clk_smp        beam of the word
``smp_i``      west  in     10    clk_smp        in-phase sample, two's complement
``smp_q``      west  in     10    clk_smp        quadrature sample, two's complement
``smp_slot``   west  in     1     clk_smp        first sample time of a slot (with beam 0 only)
``clk_dec``    east  in     1                    decoder clock, 75 MHz
``rst_dec_n``  east  in     1     async          reset of the clk_dec domain
``llr_valid``  east  out    1     clk_dec        a beat is offered
``llr_data``   east  out    24    clk_dec        four 6-bit LLRs
``llr_tag``    east  out    8     clk_dec        burst tag from the plan
``llr_last``   east  out    1     clk_dec        last beat of the burst
``llr_ready``  east  in     1     clk_dec        the decoder takes the beat
``clk_ctl``    north in     1                    register clock, 25 MHz, never stopped
``rst_ctl_n``  north in     1     async          reset of the clk_ctl domain
``reg_req``    north in     1     clk_ctl        request, four-phase
``reg_we``     north in     1     clk_ctl        1 for a write
``reg_addr``   north in     16    clk_ctl        word address
``reg_wdata``  north in     32    clk_ctl        write data
``reg_ack``    north out    1     clk_ctl        acknowledge
``reg_err``    north out    1     clk_ctl        the access failed, valid with ``reg_ack``
``reg_rdata``  north out    32    clk_ctl        read data, valid with ``reg_ack``
``clk_core``   south in     1                    core clock, 88 MHz
``rst_core_n`` south in     1     async          reset of the clk_core domain
``test_mode``  south in     1     static         0 in functional mode
``scan_en``    south in     1     static         0 in functional mode
``scan_in``    south in     8     chain's clock  scan data in, chain c on bit c
``scan_out``   south out    8     chain's clock  scan data out, chain c on bit c, low while ``test_mode`` is low
============== ===== ====== ===== ============== ==========================================================

That is 169 signal pins. The pin clocks must run whenever their domain is out of reset, also while the
domain is stopped through the clock control register, because the stop and reset sequencers use them.

Sample bus
==========

A word transfers at each rising edge of clk_smp with ``smp_valid`` = 1. Four words make one sample time,
in beam order 0, 1, 2, 3. ``smp_slot`` is read only with a beam 0 word, where 1 marks the first sample
time of a slot. It is ignored with beams 1 to 3.

The channelizer drives the bus at full rate, one word in every clk_smp cycle, so each beam carries
20 MS/s and a sample time lasts 50 ns. Cycles with ``smp_valid`` = 0 may fall between words, but every
cycle of them delays the processing, and the throughput and latency figures of the specification assume
full rate. The block does not check the beam order. A word in the wrong order corrupts the samples of
its sample time.

Times at the pins in this document count sample times from the first word after start-up, which is
sample time 0.

LLR stream
==========

A beat transfers at each rising edge of clk_dec with ``llr_valid`` = 1 and ``llr_ready`` = 1. While
``llr_valid`` = 1 and ``llr_ready`` = 0, the block holds ``llr_data``, ``llr_tag`` and ``llr_last``
stable. ``llr_valid`` never falls without a transfer. With ``llr_ready`` held high the port moves one
beat per cycle. ``llr_ready`` may stay low for any time.

Every delivered burst gives one beat per payload symbol, in symbol order. The UW gives no beats.

======================= ==========================================================================
Field                   Content
======================= ==========================================================================
``llr_data[6j+5:6j]``   LLR of bit j of the symbol, two's complement, -31 to +31, positive means bit 0
lanes in use            QPSK lanes 0 and 1, 8PSK lanes 0 to 2, 16QAM lanes 0 to 3. Other lanes are 0
``llr_tag``             tag of the burst's beam from word 1 of its slot descriptor
``llr_last``            1 on the beat of the last payload symbol, else 0
======================= ==========================================================================

The bit labels of each constellation are given in the BeamDemod specification, section Demapping.

Beats of one burst arrive in order. Beats of different bursts may interleave in any way. A decoder tells
bursts apart by their tag, so the plan must not give one tag to two bursts that can be in flight
together.

Once a burst has shown one beat, the block sends its full beat count with ``llr_last`` on the last beat.
Symbols whose samples were lost in the snapshots (a lapped burst, or a gap in the samples) are sent as
erasures, with all 24 bits of ``llr_data`` at 0. The BeamDemod specification, section Erasures, gives
which symbols are erased. Only a reset of clk_core or clk_dec can cut a burst short (see section
Resets).

Register port
=============

The port follows a four-phase handshake on clk_ctl:

#. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds all
   four until it sees ``reg_ack`` = 1.
#. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_err``, and holds all three until
   ``reg_req`` falls.
#. The master lowers ``reg_req``, and the block lowers ``reg_ack``.
#. The master raises ``reg_req`` again only after it has seen ``reg_ack`` = 0.

Count clk_ctl rising edges from edge 0, the first edge at which the pin register holds ``reg_req`` = 1.

======================================================= ==========================================
Access                                                  ``reg_ack`` = 1 after edge
======================================================= ==========================================
clk_ctl register (0x0000 to 0x0002)                     1
immediate error (see below)                             1
core register (0x0100 to 0x01FF), core running          at most 12
core RAM (0x0200 to 0x04FF), core running               at most 32
core access with no answer                              65, with ``reg_err`` = 1
======================================================= ==========================================

If edge m is the first edge at which the pin register holds ``reg_req`` = 0, ``reg_ack`` is 0 after
edge m + 1. A write takes effect before ``reg_ack`` rises. ``reg_rdata`` is 0 for writes and for errors.

An access ends at once with ``reg_err`` = 1, and has no effect, when its address is not in the map, when
it writes a read-only address, or when it goes to a core address (0x0100 and up) while any of
CLOCK_CONTROL bit 1, CLOCK_STATUS bit 1 or CLOCK_STATUS bit 5 is 1. A core access that has no answer by
edge 65 ends after edge 65 with ``reg_err`` = 1. If the core enters reset while an access is in flight,
the access is either served after the core leaves reset, when that happens in time, or ends in this way.
A read that is served returns the register's value from before the reset or from after it, never a mix, so
PLAN, ESTIMATES and WEIGHTS, which the reset keeps, return the stored word. A core write that ends with
``reg_err`` after edge 65 may or may not have been performed, and firmware repeats it. An answer that the core
gives after the port has ended the access is discarded.

Register map
============

Addresses are word addresses. Every register resets to 0 except ID. Bits not listed read 0, and writes
to them are ignored.

=============== ================ ====== ======= =========== ================================================
Address         Name             Access Domain  Reset       Fields
=============== ================ ====== ======= =========== ================================================
0x0000          ID               RO     ctl     0x4244_0001 block identifier
0x0001          CLOCK_CONTROL    RW     ctl     0           bit 0 stop clk_smp, bit 1 stop clk_core,
                                                            bit 2 stop clk_dec
0x0002          CLOCK_STATUS     RO     ctl     0           bits 0 to 2 stopped (smp, core, dec),
                                                            bits 4 to 6 in reset (smp, core, dec)
0x0100          CORE_CONTROL     RW     core    0           bit 0 run
0x0101          THRESHOLD        RW     core    0           bits 15:0 detection threshold, compared
                                                            with each burst's own-beam metric
0x0102          NOISE            RW     core    0           bits 23:0 diagonal load of every burst's
                                                            covariance, at least 2^s of the strongest
                                                            record (section Start-up, step 5)
0x0103          SLOT_LOAD        RW     core    0           bits 7:0 slot number to load. A write arms a
                                                            load. A read returns bit 31 aligned and bits
                                                            7:0 the last value written
0x0104          STATUS           RO     core    0           bit 0 aligned, bit 1 load armed
0x0108          BURSTS_DONE      RC     core    0           bits 15:0 count
0x0109          BURSTS_LOST      RC     core    0           bits 15:0 count
0x010A          BURSTS_MISSED    RC     core    0           bits 15:0 count
0x010B          SLOTS_SKIPPED    RC     core    0           bits 15:0 count
0x010C          GAPS             RC     core    0           bits 15:0 count
0x0200..0x02FF  PLAN             RW     core    kept        ``u_plan`` word a[7:0], see section Plan
0x0300..0x03FF  ESTIMATES        RO     core    kept        ``u_est`` word a[7:0], burst entry a[7:4]
0x0400..0x04FF  WEIGHTS          RO     core    kept        ``u_wgt`` word a[7:0], burst entry a[7:4]
=============== ================ ====== ======= =========== ================================================

Access types: RO returns ``reg_err`` on a write. RC counters saturate at 0xFFFF, and a write of any
value clears them. "kept" means that the RAM contents survive every reset and are undefined after power
up. Entry e of ESTIMATES and WEIGHTS holds burst k = e mod 4 of the group in group slot e / 4, laid out
as given in the BeamDemod specification, section Burst entries. The metric that THRESHOLD is compared
with is defined in the BeamDemod specification, section Decision.

The counters count these events:

============== ==============================================================================
Counter        Event, one count per burst unless stated
============== ==============================================================================
BURSTS_DONE    the last beat of a burst leaves the demapper
BURSTS_LOST    a planned burst of a refused or dropped group (sections Collisions and
               Resets), or a detected burst of a group dropped before its start
BURSTS_MISSED  a planned burst whose own-beam maximum stayed below THRESHOLD
SLOTS_SKIPPED  one count per slot word that arrives while the core is not aligned or
               CORE_CONTROL bit 0 is 0
GAPS           one count per word marked as a gap or a restart
============== ==============================================================================

A clearing write and an event in the same core cycle leave the counter at 0.

Plan
====

The plan holds 128 slot descriptors. Descriptor d stands at plan words 2d (word 0) and 2d + 1 (word 1),
and slot number s uses descriptor s mod 128.

====== ======= ======================================================================================
Word   Bits    Field
====== ======= ======================================================================================
0      7:0     P, payload symbols, 6 to 120
0      15:8    O, UW offset in samples from the slot's first sample time, 8 to 200
0      23:16   modulation of beam b in bits 17+2b:16+2b: 00 no burst, 01 QPSK, 10 8PSK, 11 16QAM
0      31:24   reserved, write 0, reads back as written
1      31:0    tag of beam b in bits 8b+7:8b
====== ======= ======================================================================================

A write to an even plan address is staged and does not reach the RAM. A write to the odd address 2d + 1
writes the staged word to 2d and the new word to 2d + 1 in consecutive core cycles. The staged word
stays until the next even write, and a clk_core reset sets it to 0, so you always write a descriptor as
its even address followed by its odd address. A read of an even address returns the RAM word, not the
staged one.

The scheduler fetches a descriptor when the slot word reaches the core. Values outside the ranges above
give undefined results for that slot.

Slot numbering
==============

The slot number advances by one at each slot word. After reset, and after any restart word, the core is
not aligned and opens no group. A write of n to SLOT_LOAD arms a load, and the first slot word that
reaches the core after the write has taken effect becomes slot n, and the core becomes aligned. A slot
word that reaches the pins before ``reg_req`` of the SLOT_LOAD write rises is never numbered by it. One
that reaches the pins between ``reg_req`` rising and ``reg_ack`` rising may or may not be. A restart word
clears aligned but keeps an armed load.

Slot words that arrive while the core is not aligned or CORE_CONTROL bit 0 is 0 open no group and count
as SLOTS_SKIPPED. Groups that are already open when bit 0 falls complete normally.

Collisions
==========

This table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Plan write against the scheduler's fetch of that descriptor
     - The scheduler sees the whole old or the whole new descriptor, never a mix. A descriptor whose odd
       write has its ``reg_ack`` before the slot word reaches the pins is used for that slot.
   * - Plan read against a fetch
     - Order free. The read returns the RAM word.
   * - ``u_est`` read against a record write
     - Order free. The read returns the word before or after the write, so reads of one entry can mix two
       bursts.
   * - ``u_wgt`` read against the solver's writes
     - Order free, as for ``u_est``.
   * - Solver writes against combiner reads of ``u_wgt``
     - Never meet. An entry is written only after the combiner has freed its group slot, and the combiner
       reads it only after the solver has reported it done.
   * - Capture write against a combiner read of a snapshot
     - Never meet. The combiner reads sample time n only when all four beams of n are written and n is at
       most 508 sample times behind the newest written sample time, so capture's writes stay two sample
       times away on the 512-entry ring. A gap or restart word can land on any address, and a read that
       meets its write is erased.
   * - Capture overtaking an unread sample (lapping)
     - A running group takes every sample that has fallen more than 508 sample times behind as an
       erasure. A waiting group is dropped when its first burst starts, if that burst's first sample
       (t - 1) is that far behind, or while capture reports a lap (t - n >= 510, modulo 65,536, for the
       oldest unread sample n). Its detected bursts count as BURSTS_LOST. The later bursts of a group that
       was not dropped send erasures for such samples.
   * - A group against a gap or restart word
     - A gap or restart word at sample time v drops a group at its close when v lies in N - 8 to N + 22,
       and drops a waiting group when its first burst starts, if v is newer than that burst's first sample
       t - 1. The group's bursts count as BURSTS_LOST. A running group, and every burst of it that starts
       later, sends erasures for the samples older than v that it has not yet read.
   * - Two groups on one lag window
     - A group whose first metric (sample time N + 5) is at or before the close (N' + 22) of the last
       accepted group, that is N < N' + 18, is refused, and its bursts count as BURSTS_LOST.
   * - A group closing while the records of the previous group are still being written
     - The group is dropped at its close, and its bursts count as BURSTS_LOST. The records of a group with
       n detected bursts are written within 2 + 14n core cycles of its close, whatever the solver does, and
       accepted windows close at least 18 sample times apart. Only a gap or restart word that moves the
       stream past a later close can therefore cause this.
   * - Records waiting for the solver
     - The records stay in ``u_est`` and their starts wait in order. A solver that falls behind keeps group
       slots taken longer, and a group that then finds no free group slot is dropped (below).
   * - Four group slots busy
     - A group that finds no free group slot at its close is dropped, and its bursts count as BURSTS_LOST.
       Nothing appears at the LLR port for it.
   * - Four groups waiting for their close
     - A group whose descriptor is fetched while four accepted groups still wait for their window close is
       refused, and its bursts count as BURSTS_LOST. The BeamDemod specification, section Group slots and the
       snapshot, gives the UW offsets at which this can happen.
   * - Register access against a stopped or resetting core
     - ``reg_err`` at once. In flight when the core enters reset, ``reg_err`` after edge 65 at the latest.
   * - CLOCK_CONTROL stop bit against that domain's reset
     - The stop takes effect after the domain's reset ends.
   * - Counter clear against an event
     - The clear wins, see section Register map.
   * - SLOT_LOAD against a slot word
     - See section Slot numbering.
   * - LLR FIFO full
     - The combiner waits. No beat is lost.

Resets
======

Each reset pin asserts asynchronously and releases through its domain's synchronizer, two edges of the
domain's pin clock. No port accepts a transfer while the logic behind it is in reset. Words at the west
pins are ignored, ``llr_valid`` stays 0, and ``reg_ack`` stays 0 while clk_ctl is in reset. Both sides of
each asynchronous FIFO are cleared when either side's domain resets, even if the other domain is stopped.
The release of the resetting side waits until the other side has acknowledged the clear, which needs that
side's pin clock to run.

=============== ================================================ ============================================
Reset alone     What it clears                                   Effect elsewhere
=============== ================================================ ============================================
``rst_smp_n``   pin registers, sample and slot counters, both    The next word that reaches the core is a
                pointers of the capture FIFO (words in it are    restart word. The core loses alignment, and
                lost, except those that the core takes before    every group that needs samples older than it
                the reset reaches it, section ``rst_smp_n``)     is lost (section Collisions).
                                                                 Firmware loads the slot number again.
``rst_core_n``  every core flop, with groups in flight, queues,  Words at the pins during the reset are lost.
                registers (CORE_CONTROL, THRESHOLD, NOISE,       Beats in the LLR FIFO are lost, except those
                SLOT_LOAD, counters), alignment, plan staging,   that clk_dec takes before the reset reaches
                and both pointers of both FIFOs                  it (section ``rst_core_n``), and bursts cut
                                                                 by the reset never complete. The core
                                                                 registers answer ``reg_err`` while the core is
                                                                 in reset. RAM contents are kept.
``rst_dec_n``   output registers, skid buffer, both pointers of  Beats in the FIFO and the output stage are
                the LLR FIFO                                     lost. The combiner waits for room, so
                                                                 later bursts are complete.
``rst_ctl_n``   CLOCK_CONTROL (so every stopped domain           Core registers and plan staging are
                restarts) and the register port                  unchanged. An access in flight ends
                                                                 without ``reg_ack``, and a write takes
                                                                 effect whole or not at all.
=============== ================================================ ============================================

A burst that has lost beats to a reset of clk_core or clk_dec arrives with fewer beats than its payload,
with or without ``llr_last``. The decoder must discard a burst whose beat count is short.

After a reset ends, the port of that domain makes its first transfer within 48 clk_ctl cycles of the
rising edge of the reset pin, if the other side has data and the pin clocks run. Words at the west pins
before that transfer are ignored, and the first word taken is a restart word. A register access whose
``reg_req`` is high in the first clk_ctl cycle after ``rst_ctl_n`` rises is served normally. A core access
made in the first cycle after ``rst_core_n`` rises, or at any time before CLOCK_STATUS bit 5 reads 0
again, ends with ``reg_err`` at once.

Clock domain crossings
======================

Every signal that passes between two of the four clocks either goes through a two-flop synchronizer on the
receiving clock or is held stable by the sending side while a synchronized qualifier crosses. The synchronized
signals are single bits or Gray codes: the FIFO pointers and their reset handshakes, the slot count, the register
port's request, acknowledge and sequence bits, the stop requests, and the stopped and in-reset flags. The held
data is given in the table.

=============================== ======== ======== ============================ ======================================
Held data                       From     To       Qualifier                    Held until
=============================== ======== ======== ============================ ======================================
core access (write flag,        clk_ctl  clk_core request and sequence bit     the request has fallen and left the
address bits 10:0, write data)                                                 core's synchronizer
answer word of a core access    clk_core clk_ctl  acknowledge and sequence bit the control side has taken it, or the
                                                                               acknowledge has left its synchronizer
capture FIFO words              clk_smp  clk_core write pointer                the word is popped or the FIFO cleared
LLR FIFO words                  clk_core clk_dec  write pointer                the word is popped or the FIFO cleared
=============================== ======== ======== ============================ ======================================

No reset changes held data. A reset of the sending side clears its qualifier at once, but the receiving side's
synchronizer can still show the old qualifier for two edges and take the data then. The held flops therefore have
no reset. They are unknown after power-up until the first access or word loads them, and nothing reads them before
that. The slot count has no reset either, because the core can number a slot word that is already in the capture
FIFO from the synchronized count after ``rst_smp_n`` falls. Each path from held data to the receiving clock is
bounded to 10 ns (BeamDemod specification, section Clocks).

Stopped windows
===============

Each stop or reset opens a stopped window at the west pins and the LLR port. A burst may be lost only if
its occupancy overlaps such a window. All other bursts are delivered bit for bit.

A burst's span runs from the earlier of its slot word and its group's sample time N - 9 to the later of
N + 22 and its last payload sample, as times at the west pins. Its occupancy runs from the start of its
span to its last beat at the LLR port. For a burst that shows no last beat, the occupancy ends 1,500 core
cycles (17 us) after its span ends, the longest time that a burst stays in the block while ``llr_ready``
is high at least half the time. This figure holds for plans whose slots are at least as long as their
bursts, 2 (8 + P) samples. "May be lost" means that the burst is not delivered, or is delivered with
its full beat count and ``llr_last`` but with LLR values that are not checked, except that a reset of
clk_core or clk_dec may cut it short.

The write time of a register write is its edge 0. The aligning slot word is the first slot word at the
pins after ``reg_ack`` of the SLOT_LOAD write that firmware makes after the event.

=============================== ====================================== ==========================================
Event                           Window opens                           Window closes
=============================== ====================================== ==========================================
clk_smp stop                    write time of the stop                 aligning slot word
clk_core stop                   write time of the stop                 write time of the restart plus 48 clk_ctl
                                                                       cycles
clk_dec stop                    write time of the stop                 write time of the restart plus 48 clk_ctl
                                                                       cycles
``rst_smp_n``                   falling edge                           aligning slot word
``rst_core_n``                  falling edge                           aligning slot word
``rst_dec_n``                   falling edge                           rising edge plus 48 clk_ctl cycles
``rst_ctl_n`` during a stop     (the stop's window stays open)         as for a restart written at the falling
                                                                       edge of ``rst_ctl_n``
=============================== ====================================== ==========================================

A clk_dec stop loses bursts only by lapping, which takes a stop of about 20 us. A clk_core stop keeps
alignment, since the slot count reaches the core from the clk_smp side.

Firmware sequences
==================

The sequences below bring the block up, stop and restart one clock domain, and reset one domain. You make
their steps in the order given. Each step is a register access, a poll or an action at a reset pin, and it
states how long it takes and what the stopped or resetting domain does at its ports meanwhile. Every write
of CLOCK_CONTROL in these sequences keeps the other stop bits as they are.

Polls
-----

To poll a bit, you read its register until the bit has the value given. A read returns the bit as it stood
at edge 1 of the read. Every poll has a bound. When a read whose edge 0 lies at or after the bound still
shows the old value, you stop polling and take the action that the step gives. The table gives the path of
each bit in the RTL and the bound, which leaves a wide margin at the nominal clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Poll
     - Path in the RTL
     - Bound
   * - CLOCK_STATUS bit 0, 1 or 2 after a stop or restart write
     - The stop bit changes at edge 1 of the write. It crosses into the domain in two edges of the
       domain's pin clock, the enable flop follows at the third edge and the stopped flop at the fourth,
       and the flag crosses back in two clk_ctl edges. At the nominal clocks a read whose edge 0 is 4
       clk_ctl cycles after edge 0 of the write shows the new value.
     - 16 clk_ctl cycles after edge 0 of the write
   * - CLOCK_STATUS bit 2 after a stop write
     - As above, except that ``dec_drain`` takes one more clk_dec edge, and the enable flop falls only at
       a clk_dec edge at which the LLR port is idle, with ``llr_valid`` at 0 and the output stage empty.
     - 16 clk_ctl cycles after the later of edge 0 of the write and the last transfer at the LLR port
   * - CLOCK_STATUS bit 4, 5 or 6 after the reset pin falls
     - The domain's reset synchronizer clears at once, and the flag crosses in two clk_ctl edges.
     - 16 clk_ctl cycles after the falling edge
   * - CLOCK_STATUS bit 4, 5 or 6 after the reset pin rises
     - The synchronizer releases at the second edge of the pin clock, and the flag crosses in two clk_ctl
       edges.
     - 16 clk_ctl cycles after the rising edge
   * - GAPS after a clk_smp restart or a ``rst_smp_n`` release
     - The restart word passes the three capture stages on clk_smp, the capture FIFO and two core stages,
       and the count follows in the next core cycle.
     - 48 clk_ctl cycles after edge 0 of the restart write, or after the rising edge of ``rst_smp_n``
   * - STATUS bit 0 after a SLOT_LOAD write
     - The slot word takes the path of a restart word, and the scheduler sets the bit in the next core
       cycle.
     - 16 clk_ctl cycles after the slot word reaches the pins

Slot loads
----------

The slot number that SLOT_LOAD gives is that of the next slot word n. You make the write after the
previous slot word has reached the pins, while slot word n is still more than 16 sample times (800 ns, 20
clk_ctl cycles) away. The write is answered by edge 12, so slot word n reaches the pins after ``reg_ack``.
If slot word n is closer, you let it pass and load the number of the one after it. While the sample bus is
idle, n is the number of the first slot word that it will carry.

After the write you poll STATUS until bit 0 is 1, and you stop no clock and pull no reset pin before it is.
The load applies to the first slot word that reaches the core, and a slot word that a clk_core stop drops
at the full capture FIFO never does. The load then numbers the slot word after it, and every later slot
and group is one number late until the next load.

Start-up
--------

#. Hold all four reset pins low with all four clocks running, for at least two cycles of the slowest clock
   (80 ns of clk_ctl). Meanwhile ``reg_ack`` and ``llr_valid`` stay 0, and words at the west pins are
   ignored.
#. Release the four reset pins in any order.
#. Poll CLOCK_STATUS until bits 4 to 6 are 0, with the bound 16 clk_ctl cycles after the last release. The
   pin register takes requests from the third clk_ctl edge after ``rst_ctl_n`` rises, so a request that you
   raise earlier has its edge 0 there. A bit that stays at 1 shows a domain whose pin clock does not
   run, because its reset synchronizer needs two edges of it. Start that clock and poll again.
#. Read ID and check 0x4244_0001. If it differs, the register port does not work and you go no further. A
   register test belongs here, because steps 5 to 8 write every core register that operation needs.
#. Write THRESHOLD and NOISE. Set NOISE to about one beam's noise power summed over the eight UW samples,
   and never below 2^s of the strongest record, where s is its block exponent. The front end adds NOISE
   before it shifts each record right by s, so a smaller NOISE vanishes from the record, and the weights then
   rest on the solver's own load of 8 * 2^s alone, for which the weight solver's error budget is not stated.
   Full-scale 10-bit samples give s = 8, so a NOISE of 256 or more survives every record.
#. Write the plan, for each descriptor the even address first and then the odd one.
#. Write SLOT_LOAD with the number n of the next slot word, as section Slot loads gives.
#. Write CORE_CONTROL with bit 0 = 1. Slot words that reach the core before this write takes effect open
   no group and count in SLOTS_SKIPPED. This includes slot word n, which then aligns the core without a
   group.
#. Poll STATUS until bit 0 is 1, with the bound 16 clk_ctl cycles after slot word n reaches the pins. The
   core aligns on slot word n, and the first group opens there. If the bound passes, slot word n reached
   the pins during the write of step 7 or the bus carries no slot words, and you go back to step 7.

Stop and restart of clk_smp
---------------------------

#. Write CLOCK_CONTROL with bit 0 = 1. The stopped window opens at edge 0 of this write. The west pins
   take words up to the third clk_smp edge after edge 1 and ignore them from the fourth edge on. The words
   in the three capture stages stay there until the restart. The core, the LLR port and the registers carry
   on as before.
#. Poll CLOCK_STATUS until bit 0 is 1, with the bound 16 clk_ctl cycles after edge 0 of step 1. If the
   bound passes, clk_smp does not run at its pin. Write bit 0 = 0 again and restore the clock.
#. Keep the domain stopped as long as you need, and read GAPS before you restart it. Words at the west pins
   are ignored all this time.
#. Write CLOCK_CONTROL with bit 0 = 0. The pin register takes its first word at the fourth clk_smp edge
   after edge 1. The words held since the stop enter the capture FIFO first, and the first word taken at
   the pins becomes the restart word, which clears alignment in the core.
#. Poll CLOCK_STATUS until bit 0 is 0, with the bound 16 clk_ctl cycles after edge 0 of step 4. If the
   bound passes, clk_smp does not run at its pin.
#. Poll GAPS until it exceeds the value of step 3, with the bound 48 clk_ctl cycles after edge 0 of step
   4. The restart word has then reached the core. If the bound passes, the bus carries no words. The block
   takes the first word whenever it comes, and you go on when it has.
#. Write SLOT_LOAD with the number of the next slot word, as section Slot loads gives. The core aligns
   on that slot word, and the window closes there.
#. Poll STATUS until bit 0 is 1, with the bound 16 clk_ctl cycles after that slot word reaches the pins. If
   the bound passes, go back to step 7.

Stop and restart of clk_core
----------------------------

#. Write CLOCK_CONTROL with bit 1 = 1. The stopped window opens at edge 0 of this write. From the answer
   of this write until step 5 ends, every core access ends with ``reg_err`` after edge 1 and has no effect.
   The clk_core gate closes after the third clk_core edge after edge 1. The west pins keep taking words into
   the capture FIFO, which holds 16 words (four sample times). Later words are dropped, and the core
   counts one gap word, or two in about one stop in four, both within 18 clk_ctl cycles of edge 0 of the
   restart write. If fewer than 16 words arrive during the stop, none is dropped and no gap word is
   made. The LLR port offers the beats that are already in its FIFO
   and output stage, and then holds ``llr_valid`` at 0.
#. Poll CLOCK_STATUS until bit 1 is 1, with the bound 16 clk_ctl cycles after edge 0 of step 1. If the
   bound passes, clk_core does not run at its pin. Write bit 1 = 0 again and restore the clock.
#. Keep the domain stopped as long as you need.
#. Write CLOCK_CONTROL with bit 1 = 0. The gate opens for the fourth clk_core edge after edge 1. The core
   takes its first word from the capture FIFO within 48 clk_ctl cycles of edge 0 of this write, and the
   window closes 48 clk_ctl cycles after it.
#. Poll CLOCK_STATUS until bit 1 is 0, with the bound 16 clk_ctl cycles after edge 0 of step 4, before
   any core access. If the bound passes, clk_core does not run at its pin.

The core keeps its alignment, because the slot count reaches it from the clk_smp side.

Stop and restart of clk_dec
---------------------------

#. Write CLOCK_CONTROL with bit 2 = 1. The stopped window opens at edge 0 of this write. The LLR port
   takes beats from its FIFO up to the third clk_dec edge after edge 1. It then offers the beats of its
   output stage (at most three) under the usual handshake, which needs ``llr_ready`` = 1, and the gate
   closes after the first clk_dec edge at which ``llr_valid`` is 0 and the output stage is empty. From then
   on ``llr_valid`` stays 0. The core fills the LLR FIFO (32 beats) and then waits, so no beat is lost,
   but a stop longer than about 20 us loses bursts by lapping. The west pins and the registers carry on.
#. Poll CLOCK_STATUS until bit 2 is 1, with the bound 16 clk_ctl cycles after the later of edge 0 of step
   1 and the last transfer at the LLR port. If the bound passes with a beat still offered, the decoder holds
   ``llr_ready`` low. Poll on while it may still take the beat, or write bit 2 = 0 to give up the stop, after
   which the port carries on as before.
#. Keep the domain stopped as long as you need.
#. Write CLOCK_CONTROL with bit 2 = 0. The gate opens for the fourth clk_dec edge after edge 1, and a
   waiting beat is offered within 48 clk_ctl cycles of edge 0 of this write. The window closes 48 clk_ctl
   cycles after edge 0.
#. Poll CLOCK_STATUS until bit 2 is 0, with the bound 16 clk_ctl cycles after edge 0 of step 4. If the
   bound passes, clk_dec does not run at its pin.

Reset of one domain
-------------------

You pull a reset pin only while all four pin clocks run, because the reset handshakes of the FIFOs use the
clocks of both sides. The sequence of each reset pin is given below. Core accesses in these steps follow
the rules of section Register port.

``rst_smp_n``
~~~~~~~~~~~~~

#. Read GAPS and keep the value.
#. Pull ``rst_smp_n`` low and hold it for at least two clk_smp cycles (25 ns). From the falling edge the
   west pins ignore words, and the words in the capture FIFO are lost, except at most two that the core
   takes at its first two clk_core edges after the fall, before the reset has passed the core side's
   synchronizer (three when the fall comes within a flop's setup time of a clk_core edge). These words
   were taken at the pins before the fall. The core, the LLR port and the registers carry on.
#. Release ``rst_smp_n``. The domain leaves reset at the second clk_smp edge after the release.
#. Poll CLOCK_STATUS until bit 4 is 0, with the bound 16 clk_ctl cycles after the release. If the bound
   passes, clk_smp does not run at its pin.
#. Poll GAPS until it exceeds the value of step 1, with the bound 48 clk_ctl cycles after the release.
   Words at the pins before the first transfer are ignored, and the first word taken is the restart word.
   If the bound passes, the bus carries no words, and you go on when it does.
#. Write SLOT_LOAD with the number of the next slot word, as section Slot loads gives. The core aligns on
   that slot word, and the window closes there.
#. Poll STATUS until bit 0 is 1, with the bound 16 clk_ctl cycles after that slot word reaches the pins. If
   the bound passes, go back to step 6.

``rst_core_n``
~~~~~~~~~~~~~~

#. Pull ``rst_core_n`` low and hold it for at least two clk_core cycles (23 ns). From the falling edge the
   words at the west pins are lost, and so are the beats in the LLR FIFO. The LLR port offers at
   most four beats and then holds ``llr_valid`` at 0. These are the three beats of its output stage and one
   that it takes from the LLR FIFO before the reset has passed the clk_dec side's two-stage synchronizer
   (one more when the fall comes within a flop's setup time of a clk_dec edge). They are in order and
   belong to bursts that the reset cuts. CLOCK_STATUS bit 5 reads 1
   within the bound of the Polls table, and from then on core accesses end with ``reg_err`` after edge 1.
   An access that was in flight at the falling edge ends with ``reg_err`` after edge 65 at the latest.
#. Release ``rst_core_n``. The core leaves reset at the second clk_core edge after the release. Core
   accesses still end with ``reg_err`` after edge 1 until bit 5 reads 0, also one made in the first clk_ctl
   cycle after the release.
#. Poll CLOCK_STATUS until bit 5 is 0, with the bound 16 clk_ctl cycles after the release. If the bound
   passes, clk_core does not run at its pin.
#. Write THRESHOLD, NOISE, SLOT_LOAD and CORE_CONTROL with bit 0 = 1, in this order, and SLOT_LOAD as
   section Slot loads gives. The plan is still in ``u_plan``. The core aligns on the slot word loaded, and
   the window closes there.
#. Poll STATUS until bit 0 is 1, with the bound 16 clk_ctl cycles after that slot word reaches the pins. If
   the bound passes, write SLOT_LOAD again and repeat this step.

``rst_dec_n``
~~~~~~~~~~~~~

#. Pull ``rst_dec_n`` low and hold it for at least two clk_dec cycles (27 ns). ``llr_valid`` falls at once,
   and the beats in the output stage and the LLR FIFO are lost. The combiner waits for room. The west pins
   and the registers carry on.
#. Release ``rst_dec_n``. The domain leaves reset at the second clk_dec edge after the release.
#. Poll CLOCK_STATUS until bit 6 is 0, with the bound 16 clk_ctl cycles after the release. If the bound
   passes, clk_dec does not run at its pin.
#. Nothing further is needed. If the core has beats waiting, the first is offered within 48 clk_ctl cycles
   of the release, and the window closes 48 clk_ctl cycles after the release.

``rst_ctl_n``
~~~~~~~~~~~~~

#. Pull ``rst_ctl_n`` low. An access in flight ends without ``reg_ack``, and you lower its ``reg_req``
   before step 3. While the pin is low, ``reg_ack`` stays 0 and requests are ignored. CLOCK_CONTROL is
   cleared at the falling edge, so a stopped domain restarts, and the core registers are kept.
#. Hold ``rst_ctl_n`` low for at least two clk_ctl cycles (80 ns).
#. Release ``rst_ctl_n``. The pin register takes requests from the third clk_ctl edge after the release, so
   a request that you raise before then has its edge 0 there.
#. Read ID and check 0x4244_0001, and read CLOCK_CONTROL, which is 0.
#. Repeat a write that step 1 cut, because it may or may not have taken effect. Write CLOCK_CONTROL again if
   a domain should stay stopped.

Reset during a stop of another domain
-------------------------------------

A reset may come while another domain is stopped. The asynchronous FIFO between them is cleared on both
sides, the stopped side through a flop on its ungated clock, so no stale word or beat comes out when the
stopped domain restarts. The windows of the stop and the reset both apply.

#. Stop the domain with steps 1 and 2 of its stop sequence.
#. Reset the other domain with its sequence. While clk_core is stopped, leave out the core accesses of that
   sequence (the reads and polls of GAPS and the core register writes), which would end with ``reg_err``.
   During a clk_smp stop, leave out the SLOT_LOAD write of a ``rst_core_n``.
#. Restart the stopped domain with the steps of its sequence from step 3 on. A clk_smp restart ends with
   its own SLOT_LOAD write and STATUS poll.
#. Make the writes that step 2 left out, in their order, with SLOT_LOAD as section Slot loads gives. Only
   one SLOT_LOAD is needed in all, and its STATUS poll follows it.

A ``rst_ctl_n`` clears CLOCK_CONTROL and restarts the stopped domain as if the restart were written at
the falling edge of ``rst_ctl_n``. If the domain should restart, you follow its sequence from the
CLOCK_STATUS poll of the restart on, and for clk_smp you read GAPS before you pull the pin. Otherwise you
write the stop bit again in step 5 of the ``rst_ctl_n`` sequence.

A reset of the stopped domain itself leaves it stopped after the release, because CLOCK_CONTROL still
holds its stop bit. The domain runs during its own reset, so its stopped bit reads 0 until after the
release. A stopped clk_smp domain takes words between its release and the renewed stop, so while the bus
carries words GAPS counts two restart words, one after the release and one at the restart of step 3. In
step 2 you therefore end the reset sequence with its in-reset poll, and then poll CLOCK_STATUS
until the stopped bit is 1 again, with the bound 16 clk_ctl cycles after the release. At the nominal clocks
the stopped bit follows the in-reset bit within 2 clk_ctl cycles. The restart of step 3 and the writes of
step 4 then complete the reset.
