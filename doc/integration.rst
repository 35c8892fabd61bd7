=================
Integration notes
=================

BeamDemod is one flat block with four asynchronous clocks. This note lists what the chip needs to give
the block and what it gets back. The interface specification (sections Ports, Register map, Resets,
Stopped windows and Firmware sequences) states the behaviour at the pins and the firmware's start-up,
stop, restart and reset sequences, and the plan gives the derived budgets.

Clocks and resets
=================

=========== ========= ============================================= ===============================
Clock       Period    Source                                        Root
=========== ========= ============================================= ===============================
clk_core    11.36 ns  chip clock, south edge                        ``u_clkctl/u_core_gate``
clk_smp     12.5 ns   forwarded by the channelizer, west edge       ``u_clkctl/u_smp_gate``
clk_dec     13.33 ns  decoder cluster, east edge                    ``u_clkctl/u_dec_gate``
clk_ctl     40 ns     always on, north edge                         not gated
=========== ========= ============================================= ===============================

The pins of each domain stand together on its edge. ``clk_smp``, ``rst_smp_n`` and the sample pins lie on the
west edge beside the middle write channel of the snapshot column, between ``u_snap1`` and ``u_snap2``.
``clk_dec``, ``rst_dec_n`` and the LLR pins lie on the east edge within 100 um of the middle height of the logic
rectangle. ``clk_ctl``, ``rst_ctl_n`` and the register pins lie on the north edge in the gap between ``u_wgt`` and
``u_plan``. On the south edge ``clk_core`` lies under the middle of the span of the clk_core sinks, with
``rst_core_n``, ``test_mode``, ``scan_en`` and the ``scan_in`` pins west of it and the ``scan_out`` pins east of
it. Implementation flow, section Floorplan, gives the exact windows.

Each reset is active low and asynchronous, and releases through the block's own synchronizer on the
ungated clock of its domain. Hold a reset low for at least two cycles of its own pin clock. The ungated
clocks must keep running while a domain is stopped through CLOCK_CONTROL, because the FIFO reset
handshake and the stop sequencers run on them.

Constraints
===========

Use ``constraints/beamdemod_func.sdc`` for functional mode and ``constraints/beamdemod_shift.sdc`` for
scan shift, in which every clock runs at 25 MHz from its own pin with ``test_mode`` and ``scan_en``
high. Each port delay counts from the clock's edge at the block's clock pin, so the block's clock
insertion is part of every budget. The port budgets are the specification's:
5.6 ns and 1.0 ns on the sample bus against clk_smp, 8.67 ns on the LLR stream against clk_dec, and
20 ns on the register port against clk_ctl. The decoder is across the die, so the LLR outputs come
straight from flops at the east edge.

Every crossing between the four clocks carries ``set_max_delay -ignore_clock_latency`` of at most
10 ns and a hold false path, with its reason written beside it. There are no clock groups. When the
block's SDC is merged into the chip's, keep these exceptions as they stand.

Power
=====

The block is fed over its met5 straps. Signals use met1 to met4. The specification allows 3% static
drop per rail inside the block with every SRAM at 8 mW. In a hierarchy the drops of the levels add, so
the chip's own grid must keep its drop to the block's straps within its own share of the chip budget.

Scan
====

The RTL carries eight scan inputs and outputs (``scan_in[c]``, ``scan_out[c]``), with ``scan_out`` tied
low until the flow stitches the chains: chains 0 to 4 on clk_core, 5 on clk_smp, 6 on clk_dec and 7 on
clk_ctl. In the layout each ``scan_out[c]`` is the AND of its chain's last flop and ``test_mode``, so it is low
whenever ``test_mode`` is low. At this stage the flops are replaced by scan flops at the floorplan, and the chains are not yet
stitched.

Hand-off views
==============

``make handoff`` writes the views to ``build/handoff/``: the abstract LEF, the scan netlist, both SDCs, and for
each corner the SPEF and a Liberty timing model, each corner in a session of its own. ``make gds`` writes
``build/final/beamdemod.gds``. The models leave out the SDC's input driver, so the chip's own drivers count
once. The README lists what is closed and what is open, and no view is signed off yet.
