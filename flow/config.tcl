# Flow settings

# design
set design_name beamdemod
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sdc_func constraints/beamdemod_func.sdc
set sdc_shift constraints/beamdemod_shift.sdc

# kit
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set rc_rules_dir $env(PDK_ROOT)/sky130A/libs.tech/openlane
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}

# run-time SRAM views: supply pins, layers whose supply slots are closed, and the edge band kept for signal pins
set sram_supply_pins {vccd1 vssd1}
set sram_fill_layers {met3 met4}
set sram_pin_band 1.2

# corners: name, RC rules, role
set corners {
  ss_100C_1v60 max slow
  tt_025C_1v80 nom typical
  ff_n40C_1v95 min fast
}
set setup_corner ss_100C_1v60
set hold_corner ff_n40C_1v95

# synthesis
set synth_corner ss_100C_1v60
# ABC maps for delay and recovers area only where that keeps delay (flow/abc_map.abc)
set synth_abc_script flow/abc_map.abc
set synth_driver sky130_fd_sc_hd__buf_4
set synth_load_ff 10

# floorplan
# Utilization of the core at the floorplan. The specification's die-area goal (at most 6,820,000 um2) was set at 45%
# of an earlier RTL's cells and macros. At 45% the RTL of commit 80996a5 would give a 3,175.38 um core and a die of
# 6,866,330 um2; at 46% the core is set by the snapshot column (2,097.12 um high, 3,145.94 um wide) and the die
# is 6,734,113 um2, as before (run record signoff-13).
set target_utilization 0.46
set aspect_ratio 1.5
set die_margin_y 10.88
set die_margin_x 16.1
set macro_halo 10.0
# Channels (um) derived in the design plan (Floorplan): a routed channel west of the snapshot column for the
# port 0 pins on its west edges, routed channels from the outer write ports and the north RAMs' write ports to the
# core edge, two read channels and the write channel of the column, the gaps between the north RAMs, and a routed
# channel east of u_plan. The slack takes up the RAMs' alignment to the 6.9 um global-route grid.
set west_channel 20.0
set outer_channel 40.0
set read_channel 95.0
set write_channel_min 120.0
set channel_slack 40.0
set table_gap_min 90.0
set east_channel 40.0
set sram_grid_pitch 6.9
# the pin edge of an SRAM lies this far beyond a multiple of sram_grid_pitch, outwards (um)
set sram_edge_offset {0.8 1.5}
set row_min_width 14.0
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2
set signal_layers met1-met4
set clock_layers met3-met4

# power grid
set rail_width 0.48
# Straps as width, pitch and offset (um). The met4 pitch is four times the first build's 27.14 um, which the design
# plan (Power grid and IR drop) derives from the IR limit.
set met4_strap {1.6 108.56 13.57}
set met5_strap {1.6 27.2 13.6}

# placement
# Target density of global placement. On the RTL of commit 80996a5 at target 1.40 a density of 0.40 left 20
# overflow in a global route of the placed database against 371 at 0.50 (run record signoff-13).
set place_density 0.40
set padded_units {u_solver}
set unit_padding_sites 1
set place_timing_driven 0
set place_timing_overflows {30}
set place_routability_driven 1
# The routability loop stops once its weighted congestion is below this (OpenROAD's default is 1.01, which no run
# of this floorplan reached). Each round spreads the placement and adds wire. On the RTL of commit 80996a5 (the
# 18-bit solver) at 1.30 the loop ran eleven rounds to 12.0 m of wire, and the global route overflowed by 5,490;
# at 1.45 it stopped after three rounds, and a global route of the placed database overflowed by 2,247 in the
# solver; at 1.40 it stopped after five rounds at 1.380, and that route overflowed by 371 (run record signoff-13).
set place_routability_target 1.40
# Soft partial blockages as corners in um and the share of their sites that global placement may fill
set place_partial_blockages {}
# Regions that hold a unit's cells during global placement, as corners in um
set unit_regions {}
set max_displacement {500 100}
# Buffer trees: net, sinks per leaf buffer, pins per upper buffer and on the driver, buffer
set fanout_trees {
  scan_en 32 16 sky130_fd_sc_hd__buf_4
  sample_valid 16 8 sky130_fd_sc_hd__buf_8
}
# Chain i runs from scan_in[i] to scan_out[i] on its clock
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_smp clk_dec clk_ctl}
set scan_out_gate sky130_fd_sc_hd__and2_2
set port_buffer sky130_fd_sc_hd__buf_4

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_cluster {20 50}
set clock_root_gates {
  clk_core u_clkctl/u_core_gate/u_cell centre
  clk_smp u_clkctl/u_smp_gate/u_cell pin
  clk_dec u_clkctl/u_dec_gate/u_cell pin
}
set clock_gate_pin_offset 20.0
set clock_free_registers_at_gate {clk_core}
set clock_pin_buffers {clk_core clk_smp clk_dec}
set port_registers_at_pins {llr_*}
set ram_capture_registers {u_regs/weight_word_q* u_regs/estimate_word_q* u_regs/plan_word_q*}
set ram_capture_buffer sky130_fd_sc_hd__buf_4
# Trees that the script builds below the gate: regions per level as {columns rows}, split by count or size, then
# leaf buffers of at most so many sinks within a square of so many um. On run cts-6 the clk_smp gate at the centre of
# its sinks, 900 um from its pin, left the pin buffer 0.45 pF (0.68 ns slew) and two region buffers 0.47 pF each,
# 3.09 ns at ss_100C_1v60 against 3.0; the gate now stands at the pin and drives four regions.
set clock_regional_trees {
  clk_core {{1 1} {2 2} {2 2} {2 2}}
  clk_smp {{1 1} {2 2}}
  clk_dec {}
}
set clock_trunk_buffer sky130_fd_sc_hd__buf_16
set clock_region_split count
# A leaf takes at most clock_leaf_size sinks within a square of side clock_leaf_span (um). Leaves of 40 sinks within
# 150 um carried about 0.21 pF, and a clkbuf_16 gives about 1 ns of slew per pF at tt_025C_1v80, so 6,131 clock
# pins of run signoff-8 missed the 150 ps limit there. Twenty sinks within 100 um carry about 0.10 pF (design plan,
# Clock structure).
set clock_leaf_size 20
set clock_leaf_span 100.0
# A last region drives at most so many leaves from one buffer. Forty-four leaves on one buf_16 carried 0.80 pF.
set clock_region_leaves 24
# Clocks whose gate drives its tree and whose ungated groups are fed through buffers beside the gate. With clk_core
# here, run cts-G3 read 0.11 ns less insertion at ss_100C_1v60 than grt-F3.
set clock_gate_buffers {clk_smp clk_core}
# Branch buffers between each region buffer and its leaves, in the trees named here: at most so many leaves within a
# square of side clock_branch_span (um) behind each. None now: on this floorplan a region of the clk_core tree holds
# about 16 leaves within about 300 by 200 um, which its buffer drives directly (about 0.22 pF), and the stage cost
# 0.45 ns at ss_100C_1v60 (design plan, Clock structure).
set clock_branch_size {}
set clock_branch_span 250.0
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_2
set clock_ungated_span 400.0
# latest less earliest sink that padding aims at, and the delay of one pad at ss_100C_1v60
set clock_leaf_window 0.45
set clock_pad_delay 0.3
# Pad the hand-built trees' leaves again on the global routes (flow/clock_balance.tcl)
set clock_balance_at_global_route 1
set hold_margin 0.1
set setup_repair_tns 100
set clock_insertion_limit {clk_core 3.5 clk_smp 3.0 clk_dec 3.0 clk_ctl 3.0}
set clock_skew_limit 0.6

# routing
# Share of each layer that global route keeps in reserve for the detailed router. With met2 0.25 and met4 0.1 run
# route-4's detailed route reached 375 markers in 13 passes despite 1,966 global-route overflow. Run route-5 kept
# less (met2 0.15, met4 0.05): its global-route overflow fell to 225, but the router's first two passes ended at
# 226,656 and 172,108 markers (route-4: 114,396 and 73,967) with twice the processor time, so it was stopped.
set route_layer_adjustment {met1 0.3 met2 0.25 met3 0.1 met4 0.1}
set route_congestion_iterations 10
# delay cells that hold repair may use on global and detailed routes
set hold_delay_cells {sky130_fd_sc_hd__dlygate4sd3_1}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_at_global_route 0
set antenna_global_iterations 1
set antenna_iterations 3
set antenna_ratio_margin 30

# detailed route
# last pass (counted from 0), and a marker report after every this many passes
# Stop after thirteen passes. In run route-3 passes 8 to 12 took 4 to 6 minutes each and brought the markers from
# 1,568 to 380, and pass 13 took 27 minutes on one thread for 34 more.
set route_end_iteration 12
set route_drc_report_step 4
# Antenna step on the global routes before the detailed route: jumpers only (1) or jumpers and diodes (0), and its
# iterations. Run record Route 7 found that diodes there doubled the router's first pass on the first floorplan;
# the revised floorplan leaves the solver room, so the route stage now repairs with diodes.
set antenna_global_jumper_only 0
set antenna_route_iterations 3

# antenna rounds
# Rounds of diodes on the detailed routes (flow/route_antenna.tcl), until no antenna net is left or the rounds run
# out. None by default: in run signoff-10 the first round's router passes began again from 102,371 markers and took
# 38 minutes at fourteen threads to reach 23,306 after pass 4, about as long as the same passes of the first detailed
# route, while the ECO stage's antenna repair routes only the nets that it changes.
set antenna_route_rounds 0

# final
set fill_masters {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# eco
# Antenna diodes on the detailed routes, then slew, setup and hold. On route-8's routes (run record ECO 3) they took
# the antenna nets from 1,870 to 278 and hold to +0.100 ns or more at every corner; the held route and the router
# passes after it leave more markers than route-8 had, and the rerouted nets' detours cost setup (-1.421 to
# -2.765 ns at the worst endpoint, TNS -110.7 to -27.7 ns). An empty list passes the routed database through.
set eco_repairs {antenna design setup hold}
# make's ECO_REPAIRS, where given, takes the place of this list, and ECO_REPAIRS=none passes the routed database
# through
if {[info exists ::env(ECO_REPAIRS)] && $::env(ECO_REPAIRS) ne ""} {
  set eco_repairs [expr {$::env(ECO_REPAIRS) eq "none" ? {} : $::env(ECO_REPAIRS)}]
}
# Buffers that the ECO's slew and setup repairs may not use. Run eco-9's worst paths after the reroute passed two
# load-splitting buffers of the smallest size (clkbuf_1 at 0.243 pF and 4.4 ns slew, buf_1 at 0.309 pF and 5.6 ns),
# and eco-7's a clkbuf_2 at 0.803 pF: the repair sized them before their nets had routed wire. Hold repair keeps
# its own cells.
set eco_small_buffers {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
}
# Last pass of the ECO's route of the touched nets (the held wiring stays as it is); run eco-2 stopped after pass 8
# at 7,095 markers, and passes 9 to 12 took run eco-3 from 7,993 to 4,248
set eco_route_end_iteration 12
# Router passes over the whole database after the held route, each as offset, DRC cost and fixed-shape cost; they
# rip up only the nets at markers (flow/eco_clean.tcl)
set eco_clean_passes {0 8 16 -1 8 16 -2 8 16 -3 8 16 -4 8 16 -5 8 16 -6 8 16 0 16 24 -1 16 24 -2 16 24 -3 16 24}
