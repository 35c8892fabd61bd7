# BeamDemod sign-off configuration

include = ["signoff/beamdemod.limits.toml", "signoff/beamdemod.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/beamdemod.v"
odb = "build/final/beamdemod.odb"
gds = "build/final/beamdemod.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/beamdemod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beamdemod_shift.sdc"]

# macros
# The layout is made with run-time copies of the SRAM LEFs (make views): the kit's obstructions with the slots
# between the supply rings and the obstruction on met3 and met4 closed, and a gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SRAM pins whose view limits slew to 0.04 ns
[[timing.macro_pin]]
name = ["u_*/u_macro/addr0[*]", "u_*/u_macro/wmask0[*]", "u_*/u_macro/addr1[*]"]
reason = "the kit's SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets; the SDC's 1.5 ns limit holds these pins as it holds every net"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.slot_gray_q[*]_reg", "u_capture.u_fifo.rd_clear_q_reg", "u_capture.u_fifo.rd_gray_q[*]_reg", "u_capture.u_fifo.rd_hold_q_reg", "u_capture.u_fifo.wr_clear_q_reg", "u_capture.u_fifo.wr_gray_q[*]_reg", "u_capture.u_fifo.wr_hold_q_reg", "u_clkctl.core_stopped_q_reg", "u_clkctl.dec_stopped_q_reg", "u_clkctl.smp_stopped_q_reg", "u_llr_out.u_fifo.rd_clear_q_reg", "u_llr_out.u_fifo.rd_gray_q[*]_reg", "u_llr_out.u_fifo.rd_hold_q_reg", "u_llr_out.u_fifo.wr_clear_q_reg", "u_llr_out.u_fifo.wr_gray_q[*]_reg", "u_llr_out.u_fifo.wr_hold_q_reg", "u_regs.access_seq_q_reg", "u_regs.answer_seq_q_reg", "u_regs.clock_stop[*]_reg", "u_regs.core_ack_q_reg", "u_regs.core_req_q_reg", "u_clkctl.u_core_reset.stage_q[1]_reg", "u_clkctl.u_dec_reset.stage_q[1]_reg", "u_clkctl.u_smp_reset.stage_q[1]_reg"]
reason = "Gray pointers and slot counts, the FIFO reset handshakes, the register request and answer toggles, the stop requests and the stopped and reset states, each into a two-stage synchronizer on the destination clock (Interface specification, Clock domain crossings)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n", "rst_dec_n", "rst_ctl_n", "rst_core_n"]
to = ["u_clkctl.u_smp_reset.stage_q[*]_reg", "u_clkctl.u_dec_reset.stage_q[*]_reg", "u_clkctl.u_ctl_reset.stage_q[*]_reg", "u_clkctl.u_core_reset.stage_q[*]_reg"]
reason = "each reset pin asserts its domain's synchronizer asynchronously and is released through two stages; in shift mode the resets are held released by case analysis and cross nothing"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_rdata_q[*]_reg"]
to = ["u_regs.reg_rdata[*]_reg"]
reason = "read data held in clk_core until clk_ctl has synchronized the answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_wdata_q[*]_reg", "u_regs.access_addr_q[*]_reg", "u_regs.access_we_q_reg"]
reason = "access held in clk_ctl until clk_core has synchronized the request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_llr_out.u_fifo.memory_q[*][*]_reg", "u_capture.u_fifo.memory_q[*][*]_reg"]
reason = "FIFO words read only after the write pointer has passed the read side's synchronizer"

# SRAM pin rules over the collision runs, a clk_ctl reset that cuts a plan read, and plan writes at the fetch
[[extra_bench]]
top = "ram_watch_tb"
files = ["tb/beamdemod_tb.sv", "tests/mutants/ram_watch_tb.sv"]
plusargs = ["+test=collisions", "+test=collisions +seed=4", "+test=collisions +seed=6", "+test=resets", "+test=stalls"]

# restart marker at the shortest open gate, clk_smp at 400 ns
[[extra_bench]]
top = "restart_marker_tb"
files = ["tests/mutants/restart_marker_tb.sv"]
plusargs = ["+trials=4"]

# near-singular records: groups whose bursts on beams 0 and 1 share one gain vector, so that the weight solver's
# lanes saturate (tests/cases/coupled)
[[extra_bench]]
top = "beamdemod_tb"
files = ["tb/beamdemod_tb.sv"]
plusargs = ["+test=lagspread +case=coupled"]

# groups of one burst at 45 dB with NOISE at 2^s of the strongest record, whose records have fewer bursts than
# beams (tests/cases/lone)
[[extra_bench]]
top = "beamdemod_tb"
files = ["tb/beamdemod_tb.sv"]
plusargs = ["+test=lagspread +case=lone"]
