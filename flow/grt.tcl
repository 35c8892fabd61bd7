# Global route

source flow/clocked.tcl
source flow/clock_balance.tcl

keep_corners [list $setup_corner $hold_corner]
open_clocked build/cts/5_cts.odb
set block [ord::get_db_block]
file mkdir build/route/reports
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reserve part of each layer's tracks, more on the crowded lower ones. Set here rather than at placement, since the
# placer reads the same adjustments and would inflate the cells.
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route
puts "grt: routing"
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file build/route/reports/congestion.rpt -verbose
stage_done "grt: global route"

# Balance the hand-built clock trees again on the global routes (flow/clock_balance.tcl)
estimate_parasitics -global_routing
if {$clock_balance_at_global_route} {
  # insert_buffer legalizes each new buffer and stopped with signal 8 (in dpl::Opendp::pointOffMacro) while the
  # legalizer had not run in this session
  set_placement_padding -masters $tie_master -left 1 -right 1
  legalize
  balance_clock_trees
  stage_done "grt: clock trees balanced"
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file build/route/reports/congestion_balanced.rpt
  stage_done "grt: global route of the balanced trees"
}

# Repair what the routes lengthened, then route again from scratch. Detours around the solver put up to 0.5 pF
# on single gates and read -5.4 ns against -0.05 ns with placement estimates. Each repair runs outside the
# router's incremental mode on a design whose every net has a global route, and the cells it adds are then
# legalized and their nets routed in an incremental pass, as the reference flow of the installed OpenROAD does.
# With incremental mode begun before it, repair_timing stopped at its first timing update with an edge usage of
# 65534 (GRT-0228, run grt-A5); started on nets that repair_design had left without routes, it stopped on a net
# that it had buffered itself (RSZ-0074, run grt-A4). The test ports are freed for repair_design, which leaves nets under case analysis alone.
proc route_changed_nets {} {
  global tie_master
  global_route -start_incremental
  set_placement_padding -masters $tie_master -left 1 -right 1
  legalize
  global_route -end_incremental -allow_congestion \
    -congestion_report_file build/route/reports/congestion_incremental_grt.rpt
}
estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
route_changed_nets
stage_done "grt: repair_design"
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
route_changed_nets
stage_done "grt: repair"
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file build/route/reports/congestion_repaired.rpt -verbose
stage_done "grt: global route after repair"

# Protect the gates that long wires reach, the SRAM inputs among them, whose gate area the run-time LEF gives. The
# repair reroutes every net that it changes, and with three iterations it had not finished after 25 minutes (9,428
# diodes and 2,278 jumpers on 1,740 nets in the first), so antenna_at_global_route is 0 and the ECO stage repairs
# antennas on the detailed routes.
if {$antenna_at_global_route} {
  puts "grt: repairing antennas"
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  stage_done "grt: antennas"
}
check_antennas -report_file build/route/reports/antenna_grt.txt

# check the diodes and save
check_placement -verbose -report_file_name build/route/reports/check_placement_grt.txt
write_db build/route/6_grt.odb
stage_done "grt: saved"

# time with routed wire estimates
estimate_parasitics -global_routing
report_slack grt build/route/reports/grt
stage_done grt
