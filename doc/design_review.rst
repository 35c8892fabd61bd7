=============
Design review
=============

The architecture was reviewed against the customer's requirements alone, by working concrete cases
through it and recomputing its budgets. The first review gave R1 to R12, and a second review of the inner
design gave C1 to C6. The group covariance first chosen for C1 was built, measured in the reference
model and reversed, and G1 records that attempt. The specification includes every fix except C1, which
is open, and the solver's figures do not yet meet R1. The top-level bench runs are named after their
test cases, and the unit benches (``fifo_tb``, ``regs_tb``, ``capture_tb`` and ``llr_tb`` among them) run
from ``tests/unit/<unit>/run.sh``. The Result column gives what has passed on the current design, and
"not run yet" where nothing has.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A group solve that waited for the group's last decision put a burst at lag -8, in a group spanning
       lags -8 to +7, at 231 core cycles against the limit of 200.
     - serious
     - Every detected burst has its own record and its own solve, started in order of start time once the
       lag window closes. A lone burst at lag -8 takes 182.6 cycles. The fourth of four bursts at lag -8
       queues behind three solves (74 cycles per record, starts 27 cycles apart at N = 2) and takes
       260.3 cycles, which is contention and is reported, not bound.
     - bench run lagspread, latency script
     - the unit figures give 182.6 cycles for a lone burst and 260.3 when queued; top-level bench passes (run bench-1, commit 3f77709)
   * - R2
     - The estimates were given 6 cycles, but a burst record of 13 words or more through one write port
       takes 52 cycles for four bursts.
     - serious
     - Each 14-word record streams through ``u_est`` from a result bank, and the records of a group follow
       each other 14 cycles apart whatever the solver does. The solver reads each word at least one cycle
       after its write.
     - latency script, bench run lagspread (four equal lags), front-end and solver unit benches
     - unit benches pass (records 10, 24, 38 and 52 cycles after the window); top-level bench passes (run bench-1, commit 3f77709)
   * - R3
     - Derotation used the channel phase of the UW correlation, which MMSE combining had already
       removed. A 16QAM burst with 30 degrees on every beam was turned by -30 degrees, and an LLR changed
       sign.
     - serious
     - The combiner combines the UW too, and the derotator measures the residual phase on the combined
       UW symbols. No phase is stored in ``u_est``.
     - bench run modulations, back-end unit bench
     - unit bench passes; top-level bench passes (run bench-1, commit 3f77709)
   * - R4
     - A solver at about 128 cycles a group and a combiner that reloaded its weights after each group fell
       behind back-to-back shortest slots (123.2 cycles a group), and bursts were lost.
     - serious
     - The solver takes one record every 27 cycles at N = 2, 108 cycles for a group of four. The combiner
       has a live and a spare bank per burst and loads each burst's seven words as its solve ends.
     - bench run workload (``FIGURE group_rate_kgps`` at least 690, no burst lost), solver unit bench,
       dense phase of the front-end unit bench
     - unit benches pass (starts 27 cycles apart, 160 records of 40 dense slots without loss); top-level
       workload delivers all 64 dense groups, ``bench_group_rate_kgps`` 713.2 (run bench-1)
   * - R5
     - A registered ``llr_ready`` either loses or reorders a beat when the decoder drops ready, or halves
       the port to 37.5 M beats/s against the 40 M beats/s needed.
     - serious
     - ``llr_ready`` drives only the load enables of the output registers and the skid buffer. The FIFO
       sees a registered ready.
     - bench run stalls, east port budget in sign-off timing, ``llr_tb``
     - unit bench passes; top-level bench passes (run bench-1, commit 3f77709)
   * - R6
     - A core stop of 2 us dropped 144 words and a slot strobe, so every later burst was given the wrong
       slot.
     - serious
     - Samples and slots are counted on the clk_smp side, every FIFO word carries its index, the slot
       count crosses as a Gray code, and a clk_smp stop or reset ends with a slot number load.
     - bench run stoprestart, ``capture_tb``
     - unit bench passes; top-level bench passes (run bench-1, commit 3f77709)
   * - R7
     - A core reset during a clk_dec stop cleared only the core side of the LLR FIFO, so at restart the
       clk_dec side resent 12 beats that the decoder already had.
     - serious
     - A reset of either domain clears both sides of every asynchronous FIFO, each through a flop on its
       own ungated clock (refined by C3).
     - bench run resetstop, bench run resets, ``fifo_tb``
     - unit bench passes; top-level bench passes (run bench-1, commit 3f77709)
   * - R8
     - The per-unit reset retiming flops sat ahead of the ``test_mode`` bypass and were stitched into
       chains, so a shifted 0 cleared whole units during shift.
     - serious
     - A ``test_mode`` bypass follows every retiming flop and every other flop that drives a reset pin.
     - scan shift simulation
     - not run yet
   * - R9
     - Seven of nine read address bits and all left-edge port 0 pins faced gaps that carried routing
       blockages, so they could not be routed.
     - serious
     - Pin sides taken from the LEF. The gaps get soft placement blockages only, the west column stands
       off the core edge, and the read address routes round the outer corner.
     - floorplan check script, global route overflow of the first full run
     - ``make check-floorplan`` passes on run place-2 (pin sides, orientations, keep-outs, rows, taps, layers); global route not run yet
   * - R10
     - Asynchronous clock groups would remove the bound on every crossing that sign-off checks.
     - minor
     - No clock groups. Each crossing gets ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` with a reason.
     - ``signoff run --early``, sign-off timing
     - ``signoff run --early`` on run place-2: constrained, sdc and exceptions pass (65 exceptions, every crossing bounded); full timing not run yet
   * - R11
     - The two words of a descriptor arrive in two register accesses about 300 ns apart, so a fetch
       could pair a new word 0 with an old word 1.
     - minor
     - Word 0 is staged and both words are written in consecutive core cycles after a grant from the
       scheduler.
     - bench run collisions, ``regs_tb``, front-end unit bench
     - unit benches pass; top-level bench passes (run bench-1, commit 3f77709)
   * - R12
     - A long ``llr_ready`` low stalls the combiner while capture keeps writing, so after about 23 us the
       snapshots overwrite unread samples, which go out under the old tag.
     - minor
     - Capture flags a lapped group. A group lapped before its start is dropped, and a running group sends
       erasures (C5).
     - bench run stalls (long low), back-end unit bench (a group released too late)
     - unit bench passes; top-level bench passes (run bench-1, commit 3f77709)
   * - C1
     - A covariance over each burst's own UW misses a co-channel burst that starts later. A burst at lag -8
       has its covariance over N - 8 to N + 7, which holds nothing of a burst at lag +7, so its weights
       do not suppress that burst.
     - serious
     - Open. The group covariance tried first failed (G1), so each burst keeps the covariance of its own
       UW samples. A data-aided extension of the training, with decided payload symbols added to the
       covariance and channel vector, is the candidate fix.
     - bench run lagspread, front-end unit bench (lags -8 and +7 in one group), bit check of the
       reference chain
     - open. In the run record Reference model: one covariance per group, a floating-point solve of
       per-burst covariances gave a median post-combining SNR of 21 dB against 23 dB for an ideal receiver.
       The front-end model's self-test (four QPSK bursts per group, lags -8 to +7, 24 dB) gives a median of
       15.1 dB against 18.1 dB for a genie MMSE combiner, and 10.1 against 14.1 dB at the 10th percentile
   * - C2
     - A decision at the first local maximum above threshold locks onto a partial UW image in the payload
       before the true UW.
     - serious
     - The decision takes the maximum of the burst's own-beam metric (UW k on beam k) over the whole
       16-lag window, the first one on ties.
     - bench run lagspread (image slots), front-end model self-test
     - model self-test: 30 wrong lags in 1,000 bursts; top-level bench passes (run bench-1, commit 3f77709)
   * - C3
     - The AND of both raw resets cleared the FIFO pointers asynchronously inside the running domain, so
       a running flop could change inside its setup window and a word could be read twice or lost.
     - serious
     - The other domain's reset is synchronized into each side. The running side blocks its port, clears
       its pointers from a flop on its ungated clock and acknowledges, and the resetting side waits for
       the acknowledge.
     - bench run resets, bench run resetstop, ``fifo_tb``, clock-domain crossing check in sign-off
     - unit bench passes; top-level bench passes (run bench-1, commit 3f77709)
   * - C4
     - The frequency estimated from eight UW symbols and applied open loop leaves an error that grows with
       the symbol index, so the end of a long 16QAM payload leaves its decision regions.
     - serious
     - The combined UW sets the phase only, and a decision-directed phase and frequency loop per burst
       follows the payload.
     - bench run modulations, back-end model self-test
     - model self-test passes (16QAM at 20 dB, loop off: bit error rate 0.19, loop on: 0), top level not
       run yet
   * - C5
     - A burst dropped after some of its beats had left never sent ``llr_last``, so the decoder could not
       close it.
     - serious
     - A group is dropped only before its first burst starts. Once started, every detected burst sends its
       full beat count with ``llr_last``, lost symbols as erasures.
     - bench run stalls (long low), bench run stoprestart, back-end unit bench (a gap inside a group)
     - unit bench passes; top-level bench passes (run bench-1, commit 3f77709)
   * - C6
     - The 16-entry burst table could fill before the snapshot lapped, and the plan gave no outcome for
       a burst that found no entry.
     - serious
     - A group takes one of four group slots at its window close, and the combiner frees the slot when it ends or
       drops the group. A group whose close finds none free is dropped and counted in BURSTS_LOST.
     - bench run stalls (long low), bench run workload (counters), bench run offsets (back-to-back shortest
       slots at UW offsets 17 to 20), front-end unit bench
     - unit bench passes; top-level bench passes (run bench-1, commit 3f77709), run offsets passes on the RTL
       of commit 10b9ebc
   * - G1
     - One covariance per group over N + 7 to N + 22, with one solve of all four bursts against it (the
       first fix of C1), cancelled the wanted burst. Each channel vector carries about 0.35 of every other
       burst through the cross-correlation of UWs and payload, and the covariance contains the wanted
       burst. In the reference model the post-combining SNR was 3 to 5 dB against 23 dB ideal, and the
       delivered bursts had bit error rates of 0.15 to 0.42. The metric summed over four beams picked a
       wrong lag in 14 to 37% of the bursts.
     - serious
     - Reversed. Every detected burst gets its own covariance over the eight samples of its channel vector,
       latched at its running peak, its own record and its own solve, and it is detected on its own beam.
       C1 is open again. A lone burst meets the latency limit (R1); queued bursts of a group do not.
     - run record Reference model: one covariance per group, bit check of the reference chain on every
       case, front-end model self-test
     - the model run rejects the group covariance. On the same four cases the per-burst chain has 13
       bursts more than half a sample off against 227, and bit error rates of 5.1e-4 to 9.6e-2 against
       0.15 to 0.42. Its median post-combining SNRs over the six cases are 11.3 to 18.3 dB
   * - G2
     - The derotator's decision-directed loop had to close in the eight cycles that the four-slot round
       gives each burst, but its rotation, slicer, error and update measured about 118 ns of logic at
       ss_100C_1v60 against 8 x 10.7 ns, so clk_core missed by 23 ns at placement.
     - serious
     - Each symbol's phase error is applied one symbol later, which gives the loop 16 cycles and every
       CORDIC step a stage. The largest closed-loop root moves from 0.953 to 0.952 and the phase margin
       from 57 to 50 degrees. The derotator is 13 cycles longer, so the LLR FIFO grows to 32 entries.
     - back-end model self-test, bit check of the reference chain, bench run workload (group rate)
     - the derotator's worst placed path moves from -23.3 to -2.8 ns (runs place-1, place-2); the bit
       check moves by a few errors either way per case; the workload run keeps 713.2 kgps
   * - G3
     - A clk_ctl reset that falls 4 to 24 ns after the control side raises a core request (edge 2 of the
       access) clears the held address after the core's synchronizer has taken the request. The core
       then decodes space 0, sends no RAM request and waits for a grant for good, so every later core
       access ends with ``reg_err``.
     - serious
     - The core side sends an estimate or weight request only for those two spaces and answers zero for
       any space it does not serve, so the access in flight ends and the next one is served.
     - bench runs resets (seeds 1 and 2), with a clk_ctl reset 15 ns after edge 2 of a THRESHOLD read
     - the runs failed on the earlier ``bd_regs`` (next THRESHOLD and NOISE reads ended with
       ``reg_err`` after edge 65) and pass with the fix
   * - G4
     - A clk_ctl reset that falls after the core side has taken a RAM read leaves the core serving it. The
       control side restarts its sequence bit, so its first access after the reset can carry the same bit
       as the lost read and take that read's late answer as its own.
     - serious
     - The core side drops an access whose request has fallen (from a clk_ctl reset or the control side's
       time-out) in every state before it answers, and withdraws its RAM request.
     - bench runs resets (seeds 1 and 2), with clk_ctl resets 15 ns and 40 ns after edge 2 of a waiting
       ``u_est`` read
     - the runs failed on the earlier ``bd_regs`` (THRESHOLD read back a ``u_est`` word after edge 13 or
       14) and pass with the fix

Revised floorplan
=================

The revised floorplan (design plan, Floorplan, Clock structure and Power grid and IR drop) was reviewed against the
requirements alone in the same way, with RAM pin positions from the macros' LEF and stage delays from OpenSTA on
the cell Liberty. The plan now includes every fix below. F3 is not fixed, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 20 14

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - F1
     - The clk_core estimate took every stage at a 0.1 to 0.3 ns input slew and left out the bar of each H.
       Chained with propagated slews and the full wire (0.74, 0.39 and 0.21 pF on the first three levels),
       the tree reads 4.85 ns at ss_100C_1v60 against 3.5 ns, and 4.34 ns without the branch level.
     - serious
     - Each region whose children are regions drives each child through its own buffer, so no net carries
       more than about 0.23 pF, and the branch level is dropped (seven stages from the pin). Chained the same
       way this reads 3.31 ns at ss and 1.90 ns at tt. A miss at ss stays possible and is reported with its
       stage breakdown.
     - clock report at the clock-tree stage and at sign-off (``flow/clock_report.tcl``)
     - run cts-6 on placement parasitics: 3.64 to 4.27 ns at ss_100C_1v60 (not met), 1.99 to 2.40 ns at
       tt_025C_1v80 and 1.32 to 1.57 ns at ff_n40C_1v95 (met); the gate took 0.79 ns against 0.59 estimated
   * - F2
     - The write ports of ``u_snap0`` and ``u_snap3`` face the outer channels about 1 mm from the capture
       stage, and neither the 20 um west channel nor the write channel has room for their 47 wires each.
     - serious
     - Their buses run from the write logic along the logic rectangle's west edge on met2 and met4 and enter
       the outer channels from the east. The plan states the route.
     - global route congestion map of the first run on this floorplan
     - not run yet
   * - F3
     - The requirements ask for about 39,000 cells, and the die is sized from about 116,000.
     - serious
     - None in the design. The first estimate was low by about three times, N = 2 is already the smallest
       solver, and nothing may be cut; the count is held under the specification's size bar of 117,000 with
       delay-bounded area recovery and the removal of repeated arithmetic.
     - sign-off size check
     - not run yet on this floorplan
   * - F4
     - The ungated clk_core registers (synchronizers, FIFO reset handshakes) were left out of the insertion
       estimate. Left on a short branch they would arrive about 3 ns before the gated sinks.
     - medium
     - The flow moves them beside the gate and delays each group to the mean arrival of the gated sinks; the
       plan states it, and the skew limit is judged over every sink of the domain.
     - clock report
     - run cts-6: the earliest clk_core sink is an ungated FIFO handshake register at 3.64 ns, within the
       domain's 0.63 ns spread at ss_100C_1v60 (0.41 ns at tt_025C_1v80)
   * - F5
     - The pin table put the clk_core pin at the logic rectangle's middle (x = 1,936 um) and the clock
       section at 1,599 um. Region centres of a symmetric tree would fall on ``u_snap2`` and ``u_snap3``.
     - medium
     - The pin stands at the middle of the clk_core sinks' span (x = 1,599 um) in both, and the floorplan
       check holds it within 20 um. Tree buffers that would land on a macro or its halo are moved to its
       nearest side.
     - floorplan check, clock-tree stage log
     - floorplan check passes (run place-10)
   * - F6
     - The plan took the whole 3% IR limit as the block's own and left the chip's share on top, although the
       drops of the levels add.
     - medium
     - The block's grid is sized for a drop under 2% (predicted 0.78%), which leaves the chip at least 1% of
       the 3%.
     - sign-off ir check
     - not run yet on this grid
   * - F7
     - The channel slack of 40 um could be less than the four RAMs' alignment moves of up to 15 um each.
     - low
     - The floorplan script stops if less than 40 um is left above ``u_snap3``; the moves took 22.5 um in run
       place-10.
     - floorplan stage
     - 57.3 um left (run place-10)
   * - F8
     - The pin descriptions were wrong: seven of the snapshot RAM's nine read address bits lie on the write
       side, and seven of each north RAM's eight read address bits face north.
     - low
     - The plan describes the pins as the LEF gives them and counts the read address wires in the gaps.
     - review of the text against the LEF
     - done
   * - F9
     - The gap derivation counted 53 wires and left out the port 0 read data and the read address bits.
     - low
     - Recounted: 91 wires (31 um) between ``u_est`` and ``u_wgt``, 177 with the register pins (60 um)
       between ``u_wgt`` and ``u_plan``, both within the 90 um minimum and the 321 um built.
     - global route congestion map
     - not run yet
   * - F10
     - The argument that the lower grid levels add at most the 0.21 mV of local variation did not hold, since
       the met5 parabola alone varies by 1.7 mV over 120 um near the feed edges.
     - low
     - Replaced by the direct calculation: 0.07 mV on the met1 rails over a 108.56 um pitch at twice the
       mean current density, 0.002 mV on the met4 straps.
     - sign-off ir check
     - not run yet on this grid
   * - F11
     - Raising the core for the column gave 1.491:1 against 1.5:1.
     - low
     - The core is widened with it (3,145.9 x 2,097.1 um, 1.500:1).
     - floorplan check
     - passes (run place-10)
   * - F12
     - Arithmetic: 64 and 80 wires need 48.4 and 60.4 um of met3, and 150 um of wire plus a flop pin exceeds
       the 27.6 fF RAM output limit.
     - low
     - Corrected, and the plan asks for the read capture registers within 125 um of the pins. The flow does
       not place them by rule; the capacitance on the RAM outputs is judged at sign-off.
     - sign-off electrical check (capacitance)
     - not run yet
