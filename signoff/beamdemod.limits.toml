# BeamDemod limits

kind = "block"
kit = "sky130hd"
cells = 78000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# crossings and asynchronous inputs
[timing]
max_delay_ns = 10.0

# functional clocks, 3% setup uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.36
uncertainty_ns = [0.05, 0.341]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 13.33
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west sample bus, source-synchronous to clk_smp
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [1.0, 5.6]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# east LLR stream, decoder across the die
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [1.0, 8.67]
output_ns = [0.0, 8.67]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# north register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [1.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [1.0, 5.6]
output_ns = [0.0, 5.6]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# static IR drop per rail
[limits]
ir_drop_pct = 3.0

# signals on met1 to met4
[routing]
top_layer = "met4"

# 8 mW per SRAM
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0 }

# burst groups per second in the dense phase, in thousands
[[goal]]
figure = "bench_group_rate_kgps"
min = 690

# outline at 45% starting utilization of the frozen RTL's cells and macros
[[goal]]
figure = "die_area_um2"
max = 6820000
