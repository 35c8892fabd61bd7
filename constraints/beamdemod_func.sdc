# BeamDemod functional mode

# clk_core
create_clock -name clk_core -period 11.36 [get_ports clk_core]
set_clock_uncertainty -setup 0.341 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_smp
create_clock -name clk_smp -period 12.5 [get_ports clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# clk_dec
create_clock -name clk_dec -period 13.33 [get_ports clk_dec]
set_clock_uncertainty -setup 0.4 [get_clocks clk_dec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dec]

# clk_ctl
create_clock -name clk_ctl -period 40.0 [get_ports clk_ctl]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan off: test_mode and scan_en are static in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their only view is the typical one
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Hold every net to the cells' own 1.5 ns limit. The SRAM inputs keep their view's 0.5 ns default, and the run-time
# view drops the 0.04 ns address and mask limits that no cell can meet. A design-wide 0.5 ns put 120,000 pins
# in violation at ss_100C_1v60 and kept repair_design busy for over half an hour.
set_max_transition 1.5 [current_design]

# Port delays count from the clock's edge at its pin, as the specification times every port, so each tree's
# insertion is part of the budget and input hold is mended by delay at the inputs.

# west sample bus, source-synchronous to clk_smp
set smp_clock [list -clock clk_smp]
set_input_delay {*}$smp_clock -max 5.6 [get_ports smp_*]
set_input_delay {*}$smp_clock -min 1.0 [get_ports smp_*]

# east LLR stream on clk_dec
set dec_clock [list -clock clk_dec]
set_input_delay {*}$dec_clock -max 8.67 [get_ports llr_ready]
set_input_delay {*}$dec_clock -min 1.0 [get_ports llr_ready]
set_output_delay {*}$dec_clock -max 8.67 [get_ports {llr_valid llr_last llr_data[*] llr_tag[*]}]
set_output_delay {*}$dec_clock -min 0.0 [get_ports {llr_valid llr_last llr_data[*] llr_tag[*]}]

# north register port on clk_ctl
set ctl_clock [list -clock clk_ctl]
set_input_delay {*}$ctl_clock -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$ctl_clock -min 1.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$ctl_clock -max 20.0 [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$ctl_clock -min 0.0 [get_ports {reg_ack reg_err reg_rdata[*]}]

# resets, each against its own domain's clock
set core_clock [list -clock clk_core]
foreach {reset clock} [list rst_core_n $core_clock rst_smp_n $smp_clock rst_dec_n $dec_clock rst_ctl_n $ctl_clock] {
  set_input_delay {*}$clock -max 5.6 [get_ports $reset]
  set_input_delay {*}$clock -min 1.0 [get_ports $reset]
}

# test ports, static here
set_input_delay {*}$core_clock -max 5.6 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -min 1.0 [get_ports {test_mode scan_en}]

# scan ports: chains 0 to 4 on clk_core, 5 on clk_smp, 6 on clk_dec, 7 on clk_ctl
foreach {bits clock} [list {0 1 2 3 4} $core_clock 5 $smp_clock 6 $dec_clock 7 $ctl_clock] {
  foreach bit $bits {
    set_input_delay {*}$clock -max 5.6 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$clock -min 1.0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$clock -max 5.6 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$bit\]"]
  }
}

# Crossings. The four clocks are asynchronous, so no clock groups are set: every crossing keeps a bound of 10 ns, the
# specification's limit and less than the fastest period, so that even a Gray pointer moves at most one code per
# sample of the destination. Hold has no meaning across asynchronous clocks and is removed on the same paths.

# capture FIFO, clk_smp to clk_core
# Bound the FIFO words read across, because a word is read only after its pointer has passed two synchronizer stages
set_max_delay 10 -ignore_clock_latency -from [get_pins u_capture/u_fifo/memory_q*_reg/CLK] -to [get_clocks clk_core]
set_false_path -hold -from [get_pins u_capture/u_fifo/memory_q*_reg/CLK] -to [get_clocks clk_core]
# Bound the write pointer, the write side's reset handshake and the slot count into their synchronizers
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_pins u_capture/u_fifo/u_wr_*_sync/stage1_q*_reg/D]
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_capture/u_fifo/u_wr_*_sync/stage1_q*_reg/D]
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_pins u_capture/u_slot_sync/stage1_q*_reg/D]
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins u_capture/u_slot_sync/stage1_q*_reg/D]
# Bound the read pointer and the read side's reset handshake back into their synchronizers
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_capture/u_fifo/u_rd_*_sync/stage1_q*_reg/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_capture/u_fifo/u_rd_*_sync/stage1_q*_reg/D]

# LLR FIFO, clk_core to clk_dec
# Bound the FIFO words read across, because a word is read only after its pointer has passed two synchronizer stages
set_max_delay 10 -ignore_clock_latency -from [get_pins u_llr_out/u_fifo/memory_q*_reg/CLK] -to [get_clocks clk_dec]
set_false_path -hold -from [get_pins u_llr_out/u_fifo/memory_q*_reg/CLK] -to [get_clocks clk_dec]
# Bound the write pointer and the write side's reset handshake into their synchronizers
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_llr_out/u_fifo/u_wr_*_sync/stage1_q*_reg/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_llr_out/u_fifo/u_wr_*_sync/stage1_q*_reg/D]
# Bound the read pointer and the read side's reset handshake back into their synchronizers
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_pins u_llr_out/u_fifo/u_rd_*_sync/stage1_q*_reg/D]
set_false_path -hold -from [get_clocks clk_dec] -to [get_pins u_llr_out/u_fifo/u_rd_*_sync/stage1_q*_reg/D]

# register port, clk_ctl to clk_core and back
# Bound the request toggle and the access held behind it, because the core takes the address, data and direction only
# after the toggle has passed two synchronizer stages
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_pins u_regs/u_req_sync/stage1_q*_reg/D]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_pins u_regs/u_req_sync/stage1_q*_reg/D]
set_max_delay 10 -ignore_clock_latency -from [get_pins {u_regs/access_addr_q*_reg/CLK u_regs/access_wdata_q*_reg/CLK u_regs/access_we_q_reg/CLK}] -to [get_clocks clk_core]
set_false_path -hold -from [get_pins {u_regs/access_addr_q*_reg/CLK u_regs/access_wdata_q*_reg/CLK u_regs/access_we_q_reg/CLK}] -to [get_clocks clk_core]
# Bound the answer toggle and the read data held behind it, for the same reason in the other direction
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_regs/u_ack_sync/stage1_q*_reg/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_regs/u_ack_sync/stage1_q*_reg/D]
set_max_delay 10 -ignore_clock_latency -from [get_pins u_regs/answer_rdata_q*_reg/CLK] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_pins u_regs/answer_rdata_q*_reg/CLK] -to [get_clocks clk_ctl]
# The held access and the answer have no reset, so a clock pin is each flop's only launch into the other domain

# clock control, clk_ctl to each gated domain and back
# Bound each stop request into the synchronizer on its domain's free-running clock
set_max_delay 10 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_pins u_clkctl/u_*_request_sync/stage1_q*_reg/D]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_pins u_clkctl/u_*_request_sync/stage1_q*_reg/D]
# Bound each domain's stopped flag and reset state into the status synchronizers on clk_ctl
set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_smp clk_core clk_dec}] -to [get_pins {u_clkctl/u_stopped_sync/stage1_q*_reg/D u_clkctl/u_reset_sync/stage1_q*_reg/D}]
set_false_path -hold -from [get_clocks {clk_smp clk_core clk_dec}] -to [get_pins {u_clkctl/u_stopped_sync/stage1_q*_reg/D u_clkctl/u_reset_sync/stage1_q*_reg/D}]

# asynchronous reset inputs
# Bound each reset pin to its synchronizer, where it asserts asynchronously; release is timed by recovery inside the
# domain, so the pin has no hold relation to any clock
set_max_delay 10 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_clkctl/u_core_reset/stage_q*_reg/RESET_B]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_clkctl/u_core_reset/stage_q*_reg/RESET_B]
set_max_delay 10 -ignore_clock_latency -from [get_ports rst_smp_n] -to [get_pins u_clkctl/u_smp_reset/stage_q*_reg/RESET_B]
set_false_path -hold -from [get_ports rst_smp_n] -to [get_pins u_clkctl/u_smp_reset/stage_q*_reg/RESET_B]
set_max_delay 10 -ignore_clock_latency -from [get_ports rst_dec_n] -to [get_pins u_clkctl/u_dec_reset/stage_q*_reg/RESET_B]
set_false_path -hold -from [get_ports rst_dec_n] -to [get_pins u_clkctl/u_dec_reset/stage_q*_reg/RESET_B]
set_max_delay 10 -ignore_clock_latency -from [get_ports rst_ctl_n] -to [get_pins u_clkctl/u_ctl_reset/stage_q*_reg/RESET_B]
set_false_path -hold -from [get_ports rst_ctl_n] -to [get_pins u_clkctl/u_ctl_reset/stage_q*_reg/RESET_B]
