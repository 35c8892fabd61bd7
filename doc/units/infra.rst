Infrastructure units
====================

Five units connect the core to the pins and to the other clock domains. ``bd_capture`` takes the sample bus on
clk_smp and hands each word to the core with its extended sample time. ``bd_llr_out`` carries the beats of the
back end to the decoder on clk_dec. ``bd_regs`` serves the register port on clk_ctl and holds the core registers.
``bd_clkctl`` holds the root clock gates, the reset synchronizers and the stop and restart sequencers. Both
clock-domain crossings of the data path use one FIFO module, ``bd_async_fifo``.

Each of clk_smp, clk_core and clk_dec has an ungated pin clock and a gated copy from its root gate. Almost every
flop runs on the gated copy. The reset synchronizers, the stop sequencers and the reset handshake of the FIFOs run
on the ungated clock, so that they keep working while their domain is stopped. In the core each unit receives its
own reset from a one-stage ``bd_reset_sync`` on the gated clock, so the release net of a unit stays local.

Asynchronous FIFO
-----------------

``bd_async_fifo`` has the parameters WIDTH and DEPTH: the capture FIFO holds 16 entries and the LLR FIFO 32, so
that the LLR FIFO covers the beats in flight through the derotator. The memory is a bank of flops written on the
gated write clock and read through a multiplexer on the read side. The pointers are one bit wider than the
address (5 bits for 16 entries, 6 for 32), binary for
addressing and Gray coded for the crossing. Each side synchronizes the other side's Gray pointer with a two-flop
``bd_sync`` and registers it once more before use. The extra register is explained with the reset protocol below.

==================== ====== ====== ===============================================================
Port                 Dir    Width  Meaning
==================== ====== ====== ===============================================================
``test_mode``        in     1      bypasses the pointer clear, so that no scan flop drives a reset
``wr_clk``           in     1      gated write clock
``wr_clk_free``      in     1      ungated write clock, for the reset handshake
``wr_rst_n``         in     1      write domain reset
``wr_push``          in     1      push ``wr_data`` when ``wr_ready`` is 1
``wr_data``          in     WIDTH  word to push
``wr_ready``         out    1      not full and not held by a reset
``wr_free``          out    5      free entries after this cycle's push, 0 while held
``rd_clk``           in     1      gated read clock
``rd_clk_free``      in     1      ungated read clock
``rd_rst_n``         in     1      read domain reset
``rd_pop``           in     1      pop when ``rd_valid`` is 1
``rd_valid``         out    1      a word is present and the side is not held
``rd_data``          out    WIDTH  oldest word
==================== ====== ====== ===============================================================

A word pushed at write edge w changes the write pointer at that edge. The read side shows it as ``rd_valid`` after
its third rising edge following w, because the pointer passes two synchronizer flops and the extra register. The
free count at the write side follows the read pointer with the same delay, so it is never more than the true free
count.

Reset protocol
~~~~~~~~~~~~~~

A reset of either domain must clear both sides, even while the other side's gated clock is stopped, and the running
side must never use a pointer that changes under it. Each side therefore has four flops on its ungated clock:

============== ==========================================================================================
Flop           Function
============== ==========================================================================================
``hold``       set by the own domain reset, cleared after the other side has acknowledged the clear
``block``      set when the other side's ``hold`` arrives through ``bd_sync``, stops push and pop
``clear``      set one cycle after ``block`` while the other side's ``hold`` is still seen, drives the
               asynchronous clear of the own pointers, the own synchronized copy of the other pointer and
               its extra register, and serves as the acknowledge to the other side
``ack_seen``   the other side's ``clear`` as seen one cycle earlier, so that ``hold`` is released only after
               the acknowledge has been seen in two consecutive cycles
============== ==========================================================================================

The figure shows a reset of the write domain alone, with the read side running. Time runs to the right, and each
step is one or more edges of the clock named in brackets.

.. code-block:: text

   rst_n at the write side      ---\_________/-------------------------------------------------
   write pointers               ===X 0 ------------------------------------------------------ (async)
   wr hold                      ___/---------------------------------------\___________________
   rd sees hold       [rd x2]   _______/---------------------------------------\_______________
   rd block           [rd x1]   ___________/---------------------------------------\___________
   rd clear = ack     [rd x1]   _______________/---------------------------\___________________
   read pointers                ===============X 0 ------------------------------------- (async)
   wr sees ack        [wr x2]   ___________________________/---------------------\_____________
   wr ack_seen        [wr x1]   _______________________________/---------------------\_________
   wr hold released   [wr x1]                                  ^
   rd sees release    [rd x2]                                          ^ clear falls, then block

The write side stays held until the acknowledge arrives after its own reset has ended, so its first push comes
after the read side has cleared. The read side keeps ``block`` one cycle longer than ``clear``, so the pointer
flops leave their asynchronous clear one cycle before they can move. A reset of the read domain runs the same way
with the roles exchanged.

The resetting side's pointer falls to 0 asynchronously, at the same moment as its ``hold`` rises. The running side
sees both through two-flop synchronizers, and either may resolve one cycle late. The running side stops at once on
the synchronized ``hold``, without waiting for its ``block`` flop, and it uses the other pointer only after the extra
register. The cleared pointer can therefore reach the running side's logic no earlier than the cycle in which that
side is already blocked.

Two conditions are needed. First, the ungated pin clocks of both sides must run, because the handshake and the
release both use them. Second, a reset pulse must last at least two cycles of its own pin clock. With the
block's clock ratios this covers a second reset that comes soon after a first one, since the running side's
acknowledge from the first reset has then fallen before the resetting side can look at it again.

What the protocol gives:

* Words in the FIFO when either side resets are lost. No word is delivered twice, and no stale word appears later.
* Words pushed after the write side is released are delivered in order, without loss.
* Both pointers are 0 on both sides before either side moves again.
* While a side is in reset or held, it pushes or pops nothing (``wr_ready`` and ``rd_valid`` are 0).

Stopped side
~~~~~~~~~~~~

While a side's gated clock is stopped its pointers do not move. The other side sees a full or an empty FIFO and
waits. A reset of the other side during the stop still clears the stopped side, because its ``block`` and ``clear``
flops run on the ungated clock and the clear is asynchronous. When the clock restarts, the side's pointer
synchronizer takes the other pointer again within three edges.

Capture
-------

``bd_capture`` registers the sample bus at the pins on the gated clk_smp, numbers the words, pushes them into a
34-bit ``bd_async_fifo`` and, on the core side, extends the time stamp and writes the snapshot RAMs.

Sample side
~~~~~~~~~~~

The sample side is a pipeline of three register stages: the pin registers, stage one, and stage two, which pushes
into the FIFO. ``smp_valid`` is held at 0 in the pin register during a clk_smp reset, so no word is accepted then.

The sample index counts sample times modulo 512. A word takes the current index, and the index advances after
every beam 3 word. The slot counter counts slot words (``smp_slot`` with a beam 0 word) modulo 256. It is held in
binary and in Gray code, and the Gray copy crosses into the core through ``bd_sync``. Both counters change when
the word leaves the pin register, two clk_smp cycles before the word is written into the FIFO, so the core sees
the new slot count no later than the slot word. Both counters count every word at the pins, including words that
are later dropped. The Gray copy has no reset. A slot word that is already in the FIFO when ``rst_smp_n`` falls can
still be popped by the core, which may number it from the synchronized count, so the reset must not move that count
by several bits while it crosses. The first slot word after the release sets the Gray copy to 1.

The FIFO word is 34 bits wide:

========= ======== =========================================================================================
Bits      Field    Content
========= ======== =========================================================================================
33        restart  first word after a clk_smp reset or a clk_smp restart, or the first word that entered
                   after such a word was dropped
32        gap      first word that entered after one or more words were dropped. Set whenever restart is set
31        slot     slot word
30:29     beam     beam of the word
28:20     index    sample index modulo 512
19:10     i        in-phase sample
9:0       q        quadrature sample
========= ======== =========================================================================================

A word is dropped when stage two holds it and the FIFO is full or held by a reset. Dropped words are not counted
one by one. The next word that enters carries gap = 1, and restart = 1 if a dropped word carried restart.

The restart marker comes from ``bd_clkctl`` as ``smp_restart``. It rises after the clk_smp gate has closed and
falls four ungated cycles after the gate opens again. Capture marks the word that the pin register takes at the
first gated edge after the restart, and never a word that was frozen in its pipeline by the stop, because that word
belongs before the stop. After a clk_smp reset the first valid word carries restart = 1.

Core side
~~~~~~~~~

The core side pops a word in every cycle that the FIFO offers one and never stalls. The word is registered (stage
A), its time is extended (stage B), and stage B drives the outputs and the snapshot write.

The extended time is 16 bits:

.. code-block:: text

   time = previous_time + ((index - previous_index) mod 512)

The step is always taken forward, so the time never decreases. Words of one sample time have the same index and
the same time. After a gap the step is still applied. Gaps that are a whole multiple of 512 sample times alias, and
that is harmless because a gap word invalidates every older sample. After a core reset the previous time and index
are 0.

Stage B writes the word into port 0 of ``u_snap<beam>`` at address ``sample_time[8:0]`` with data
``{12'b0, i, q}``. The enables, the address and the data come straight from flops.

``slot_count`` is set for each slot word in stage A. When the previous slot word has been popped and no gap or
restart word came between the two, the count is the previous slot word's count plus 1, which is exact because no
word was dropped in between. Otherwise it is the binary value of the synchronized Gray count at the pop. The
synchronized count alone would be wrong for a slot word that waited in a full FIFO during a core stop while later
slot words were dropped and counted.

========================== ====== ========================================================================
Core output                Width  Meaning
========================== ====== ========================================================================
``sample_valid``           1      a word is presented in this cycle
``sample_beam``            2      beam
``sample_i``, ``sample_q`` 10     samples
``sample_slot``            1      slot word
``sample_restart``         1      restart word
``sample_gap``             1      gap word, 0 in cycles without a word, counted as GAPS
``sample_time``            16     extended sample time
``slot_count``             8      slot count, valid with ``sample_slot``
``write_time``             16     newest sample time whose four beams are written
``valid_since``            16     oldest sample time from which the snapshots hold contiguous samples
``lapped``                 1      a write has come within 510 sample times of ``oldest_unread``
========================== ====== ========================================================================

``write_time`` takes the time of a beam 3 word one cycle after stage B presents it, which is the edge at which the
RAM samples the write. A combiner read of that time is therefore sampled by the RAM at least one edge after the
write.

``valid_since`` takes the time of the first word after a core reset and of every gap or restart word. When such
a word is not a beam 0 word, earlier beams of its sample time may be missing, so ``valid_since`` takes the next
sample time instead.

When stage B writes time t while ``oldest_unread_valid`` is 1 and t - ``oldest_unread`` >= 510 (modulo 65,536),
``lapped`` rises. It stays high until ``oldest_unread`` changes or ``oldest_unread_valid`` falls. Capture never
stops writing.

LLR port
--------

``bd_llr_out`` carries beats ``{last, tag[7:0], data[23:0]}`` through a 33-bit ``bd_async_fifo``. The back end
pushes a beat whenever ``beat_valid`` is 1. The FIFO never refuses a beat in normal operation, because the combiner
issues work only against ``llr_free``. ``llr_free`` is the FIFO's free count after the current cycle's push,
registered, so it lags by one core cycle and the pointer crossing makes it lower than the true value, never higher.
It is 0 while either side is held by a reset.

The dec side moves each beat from the FIFO into a two-entry skid buffer and from there into the output registers
that drive ``llr_valid``, ``llr_data``, ``llr_tag`` and ``llr_last`` at the pins. ``llr_ready`` drives only the
load enable of the output registers and the enable of the skid buffer's read pointer:

.. code-block:: text

   output load = llr_ready | ~llr_valid

The FIFO is popped when the skid buffer holds at most one beat and no drain is requested. The skid buffer's
pointers are registered, so the pop never waits on ``llr_ready`` in the same cycle. The skid buffer always has
room for the popped beat, and with ``llr_ready`` held high the port moves one beat per clk_dec cycle. A beat enters
the output registers one cycle after it enters the skid buffer. The output stage holds at most three beats (the
output registers and two skid entries).

For a clk_dec stop, ``bd_clkctl`` raises ``dec_drain``. The port stops popping and reports ``dec_idle`` when
``llr_valid`` is 0 and the skid buffer is empty. Beats still in the FIFO stay there until the restart.

Register port
-------------

``bd_regs`` registers ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the pins on clk_ctl and drives
``reg_ack``, ``reg_err`` and ``reg_rdata`` from flops. The handshake at the pins and the latencies in edges are
specified in the interface specification, section Register port. The control domain decodes every address, answers
its own registers and every error at once, and passes core accesses to the core.

Crossing into the core
~~~~~~~~~~~~~~~~~~~~~~

A core access uses a level request and a level acknowledge, each with a sequence bit:

#. The control side loads the access (write flag, address bits 10:0, data) and toggles its sequence bit.
#. One cycle later it raises the request. The request and the sequence bit cross through one two-bit
   ``bd_sync`` on the gated core clock.
#. The core side decodes the access and copies it into its own flops, performs it, sets its answer data, then
   sets its answer sequence bit, and one cycle later raises the acknowledge. Both cross back through a two-bit
   ``bd_sync``.
#. The control side accepts the acknowledge only when the answer's sequence bit equals its own, lowers the
   request and answers at the pins.
#. The core side lowers the acknowledge when the request falls, or when a request with a new sequence bit
   arrives.

The access data (``access_we_q``, ``access_addr_q``, ``access_wdata_q``) and the answer data (``answer_rdata_q``)
cross without synchronizers. The access is stable from one clk_ctl cycle before the request rises until the
request has fallen and left the core's synchronizer, and the answer from before the answer sequence bit changes
until the control side has taken it or the acknowledge has left its synchronizer. Neither has a reset, because a
reset of the sending side clears the request or the acknowledge at once while the old value is still in the other
side's synchronizer for up to two edges, and the other side would then take cleared data. Each is loaded only by
its own side's next access, so nothing reads it before a first access gives it a value.

A core reset also restarts an access in flight, which the core serves again after the reset if its request is
still high. The control side can take the previous answer up to two clk_ctl cycles (80 ns) after the reset falls.
The core therefore loads a read's answer only in ``CORE_SELECT``, which an access served again after a reset of two
clk_core cycles reaches no earlier than 91 ns after the reset fell, and it loads 0 for a write when it decodes it.
A write's answer is 0 before and after the reset alike.

Outcomes
~~~~~~~~

============================================ ==================================================================
Case                                         Outcome
============================================ ==================================================================
control register                             answered at once
unmapped address, write to a read-only       ``reg_err`` at once, no effect
address
core address while CLOCK_CONTROL bit 1,      ``reg_err`` at once, no effect
CLOCK_STATUS bit 1 or bit 5 is 1
core access, core running                    answered when the core's acknowledge arrives
core access without an answer                ``reg_err`` after edge 65. The wait counter counts 64 clk_ctl
                                             cycles from the cycle the access is passed to the core
answer after the time-out                    dropped by the sequence bit. If a newer access is waiting, the core
                                             lowers the stale acknowledge and serves the newer access
core reset during an access                  the core's request synchronizer is cleared, and an answer already
                                             crossing may still be taken with its word. If the request is still
                                             high when the core leaves reset, the access is served then. Otherwise
                                             it ends with the time-out
core clock stopped during an access          ends with the time-out. The core may perform the access when its
                                             clock restarts, because the request can be frozen in its
                                             synchronizer. A write that ended with ``reg_err`` must be repeated
clk_ctl reset                                the access ends without ``reg_ack``. Core registers are kept. The
                                             core may still perform an access whose request had reached its
                                             synchronizer, as it was passed, because the held access is kept
============================================ ==================================================================

Core side
~~~~~~~~~

The core side holds the core registers and the counters, owns port 0 of ``u_plan``, and reads ``u_est`` and
``u_wgt`` through the owners of their port 0.

============== =================================== =======================================================
Address        Register                            Implementation
============== =================================== =======================================================
0x0000         ID                                  constant in the control domain
0x0001         CLOCK_CONTROL                       ``clock_stop[2:0]`` to ``bd_clkctl``
0x0002         CLOCK_STATUS                        ``stopped`` and ``in_reset`` from ``bd_clkctl``
0x0100         CORE_CONTROL                        ``core_run`` to the scheduler
0x0101         THRESHOLD                           ``threshold`` to the correlator
0x0102         NOISE                               ``noise`` to the covariance
0x0103         SLOT_LOAD                           a write pulses ``slot_load`` with ``slot_load_value``.
                                                   A read returns ``aligned`` in bit 31 and the last value
0x0104         STATUS                              ``aligned`` and ``slot_load_armed`` from the scheduler
0x0108         BURSTS_DONE                         ``burst_done`` from the demapper
0x0109         BURSTS_LOST                         ``bursts_lost`` (a 4-bit count) from the scheduler plus
                                                   ``burst_dropped`` from the combiner
0x010A         BURSTS_MISSED                       ``bursts_missed`` from the scheduler
0x010B         SLOTS_SKIPPED                       ``slot_skipped`` from the scheduler
0x010C         GAPS                                ``sample_gap`` from capture
0x0200..02FF   PLAN                                ``u_plan`` port 0, word 0 staged
0x0300..03FF   ESTIMATES                           ``u_est`` port 0 through the scheduler
0x0400..04FF   WEIGHTS                             ``u_wgt`` port 0 through the solver
============== =================================== =======================================================

A plan write to an even address stores the word in a staging register. A write to an odd address raises
``plan_wr_req``. When ``plan_wr_grant`` is 1 in cycle g, the port 0 inputs carry the staged word to the even
address in cycle g+1 and the new word to the odd address in cycle g+2, and the RAM samples them at the ends of
those cycles. The scheduler starts no fetch in cycles g to g+2, so a fetch sees the whole old or the whole new
descriptor. A plan read drives port 0 and registers ``dout0`` at the second edge after it.

For an ``u_est`` read the core side raises ``est_rd_req`` with ``est_rd_addr``. The scheduler answers with
``est_rd_grant`` in the cycle in which it drives that read on port 0. The core side registers ``dout0`` at the
second edge after the grant cycle began, which is the first edge after the falling-edge data. ``u_wgt`` reads use
``wgt_rd_req``, ``wgt_rd_addr`` and ``wgt_rd_grant`` with the solver in the same way.

Each of the three read buses is registered every cycle in its own flop (``plan_word_q``, ``estimate_word_q``,
``weight_word_q``) with no logic in front, and the answer register selects among them one cycle later. The select
would otherwise sit behind the falling-edge data of ``u_est`` and ``u_wgt``, which stand at the far edge of the
core. A RAM read therefore takes one core cycle more, far inside the 32 edges allowed. A core register read passes
``CORE_SELECT`` too, where the answer register takes the register's value one cycle after the decode, for the reason
given in Crossing into the core.

Clock control
-------------

``bd_clkctl`` places one ``bd_clock_gate`` after each of the clk_smp, clk_core and clk_dec pins. The gate's enable
comes from a flop on the ungated clock, and its test enable is tied to ``test_mode``, so every gate is open in test.
clk_ctl is never gated. Each pin reset passes through a two-stage ``bd_reset_sync`` on its ungated pin clock, with
the ``test_mode`` bypass.

================ ==============================================================================================
Domain           Stop and restart
================ ==============================================================================================
clk_smp          The stop bit crosses through ``bd_sync`` (two ungated edges). The enable flop falls at the
                 next edge and the gate closes. ``smp_restart`` rises one edge later. On restart the enable
                 flop rises at the third ungated edge after the bit falls, and ``smp_restart`` falls four
                 ungated edges after that.
clk_core         As clk_smp, without a marker.
clk_dec          The stop bit crosses, then ``dec_drain`` rises. The enable flop falls at the first edge at
                 which ``dec_drain`` is 1 and ``dec_idle`` is 1, so the gate closes only after the output stage
                 has delivered its beats. On restart the enable flop rises and ``dec_drain`` falls at the
                 third ungated edge after the bit falls.
================ ==============================================================================================

Each domain's stopped flag is the inverted enable flop registered once more, and it crosses to clk_ctl through
``bd_sync`` for CLOCK_STATUS bits 0 to 2. The inverted domain resets cross the same way for bits 4 to 6. A domain
reset sets its enable flop, so a domain runs during its reset and stops again after the release if its stop bit is
still set.

Reset of one domain
-------------------

================ ================================================================================================
Reset            Effect on these units
================ ================================================================================================
``rst_smp_n``    Capture's sample side restarts with index 0 and slot count 0, and both sides of the capture FIFO
                 are cleared through the handshake. The first word after the release carries restart = 1. The
                 Gray copy of the slot count keeps its value until the first slot word after the release.
``rst_core_n``   Capture's core side, the core registers, the plan staging register, the counters and the core
                 side of both FIFOs are cleared, and both FIFOs clear their other side through the handshake.
                 The time extension restarts from 0, ``valid_since`` takes the first word's time, and words
                 dropped at the sample side during the reset give a gap word. The register port's answer word is
                 kept.
``rst_dec_n``    The output registers and the skid buffer are cleared, ``llr_valid`` falls at once, and both
                 sides of the LLR FIFO are cleared. ``llr_free`` is 0 until the handshake ends.
``rst_ctl_n``    CLOCK_CONTROL returns to 0, so every stopped domain restarts, and the register port returns to
                 idle. The core registers and the held access are kept.
================ ================================================================================================

Verification
------------

The unit benches are in ``tests/unit/infra`` and run with ``tests/unit/infra/run.sh`` (Verilator ``--binary
--timing``). The script prints the progress of each bench and a PASS or FAIL line per run.

================== =================================================================================================
Bench              What it checks
================== =================================================================================================
``fifo_tb``        ``bd_async_fifo`` between two asynchronous clocks with random push and pop stalls, at the
                   ratios clk_smp to clk_core, clk_core to clk_dec and 5.68 ns to 20 ns half periods both ways.
                   Every word carries a sequence number. A word may be lost only if it was pushed during or before
                   a reset episode, nothing is delivered twice or corrupted, no side is ready or valid in reset,
                   and after each phase the FIFO drains with equal pointers on both sides. Phases: free traffic,
                   full FIFO, 40 resets of each side alone in mid-traffic with pulses of 1 to 200 ns, 10 stops of
                   each clock, and resets of each side while the other is stopped.
``regs_tb``        ``bd_regs`` with ``bd_clkctl``, the RAM models and port owners that grant after random delays.
                   Control and core registers, read-only and unmapped addresses, counters with clear and
                   saturation, plan staging and the write window after the grant, ``u_est`` and ``u_wgt`` reads,
                   immediate ``reg_err`` while the core stops or is stopped, first answer after the restart,
                   ``reg_err`` after edge 65 when the core clock stops in flight, 30 late answers after a
                   time-out, an access across a core reset, and an access in the first cycle after a clk_ctl reset.
``capture_tb``     ``bd_capture`` with words numbered at the pins, at full rate and with random ``smp_valid`` gaps,
                   10 core stops that fill the FIFO, 10 clk_smp stops with the restart marker and one clk_smp
                   reset. Every word arrives in order with its beam and slot flag, a skipped word always gives a
                   gap word, one restart word per stop or reset and never on a word captured before it, time steps
                   equal to the sample steps, slot counts that advance by one between slot words without a gap,
                   snapshot writes equal to the word, ``write_time`` and ``valid_since``.
``llr_tb``         ``bd_llr_out`` between clk_core and clk_dec with a producer that sends only against ``llr_free``.
                   Random ``llr_ready``, the beat held stable while ``llr_ready`` is low, one beat per cycle over
                   2,000 cycles with ``llr_ready`` high, no beat moving after ``dec_idle`` during a drain, a long
                   ``llr_ready`` low, and every beat delivered once in order.
================== =================================================================================================

Each check was seen to fail on a deliberate fault in a scratch copy of the RTL:

=============================================================== ===============================================
Fault                                                           Result
=============================================================== ===============================================
read side does not clear its pointers for a write reset          ``fifo_tb`` reports words lost outside a reset
write side ignores the read side's hold                          ``fifo_tb`` reports words lost outside a reset
write side releases its hold without the acknowledge             ``fifo_tb`` fails at the clk_core to slow clock
                                                                 ratio
no immediate ``reg_err`` while the core is stopped               ``regs_tb`` reports 65 edges instead of 1
no time-out                                                      ``regs_tb`` reports no answer
acknowledge accepted without the sequence bit                    ``regs_tb`` reports wrong read data
FIFO popped with two beats in the skid buffer                    ``llr_tb`` reports wrong beats
``llr_ready`` registered before the output load enable           ``llr_tb`` reports a beat changed while waiting
restart marked on every cycle of ``smp_restart``                 ``capture_tb`` reports 30 restart words for 10
                                                                 stops
gap flag never set                                               ``capture_tb`` reports words skipped without gap
time taken from the index without extension                      ``capture_tb`` reports wrong time steps
slot count taken only from the synchronized count                ``capture_tb`` reports a slot count that skips
=============================================================== ===============================================

The benches do not model metastability, so the ordering argument for the extra pointer register rests on the
reasoning above and not on simulation. The stop sequencers of clk_smp and clk_dec and the lapping check have no
unit bench of their own and are left to the top-level testbench.

Top-level checks
----------------

``tests/unit/infra/top.sh`` checks the wiring of ``beamdemod``. It takes the file list from ``design.json`` and
adds the RAM models of ``tb/models`` and a behavioural gated clock cell.

======================= =========================================================================================
Step                    What it does
======================= =========================================================================================
lint                    ``verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module beamdemod``. Any warning fails
                        the step. A copy of the top with ``solve_entry`` declared 3 bits wide must be rejected.
elaboration             ``read_slang`` and ``hierarchy -check -top beamdemod`` in Yosys, with the RAM macros and the
                        clock gate cell read as black boxes. A copy of the top that connects a ``solve_group`` port
                        on the solver must be rejected.
beat check self test    The expected beats of the case are fed straight into the beat check, once unchanged (no
                        mismatch allowed) and once with one bit changed (exactly one mismatch required).
smoke run               ``top_smoke_tb`` resets the block, writes ``config.hex`` through the register port, drives
                        ``samples.hex`` at full rate with ``llr_ready`` high and drains for 20 us.
======================= =========================================================================================

The smoke run reports the beats and ``llr_last`` seen at the port at sample time 2,000 (``+report=``) and at the
end, the beats that differ from ``beats.hex`` (the first eight, ``+show=``), the window closes, group posts, solves
and frees counted inside the core, and the event counters read back through the register port. It judges only that
the run finishes. Beats are matched to bursts by tag in the order of ``bursts.hex``, so a burst that the block
drops shifts the match of later bursts with the same tag. The run also counts the bits whose expected LLR is
nonzero and whose LLR at the port is zero or of the other sign. Use ``+case=`` to run another case folder and
``+threshold=`` to replace the THRESHOLD write of ``config.hex``.
