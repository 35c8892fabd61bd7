# Detailed route

source flow/clocked.tcl

keep_corners [list $setup_corner $hold_corner]
open_clocked build/route/6_grt.odb
set block [ord::get_db_block]
file mkdir build/route/reports
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair again on the final global routes and reroute only the nets that change. The whole reroute at the end of
# the global-route stage lengthens some nets that its repair had left alone, and in run route-4 it left 0.52 pF on
# one nand2_2 and clk_core at -4.38 ns. The test ports are freed for repair_design, as in the global-route stage.
# Each repair runs outside the router's incremental mode, and the cells it adds are then legalized and their nets
# routed in an incremental pass, as in the global-route stage: with that mode begun before it, repair_timing
# stopped with GRT-0228 in run grt-A5.
proc route_changed_nets {} {
  global tie_master
  global_route -start_incremental
  set_placement_padding -masters $tie_master -left 1 -right 1
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file build/route/reports/congestion_incremental.rpt
}
estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
route_changed_nets
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
route_changed_nets
check_placement -verbose -report_file_name build/route/reports/check_placement_route.txt
# The tie cells' padding serves the legalizer during the repairs above. repair_antennas puts its diodes beside the
# gates without it, and in run signoff-9 one tie beside a diode failed check_placement after the first antenna
# round on the detailed routes (a padding failure, no overlap), which stopped the stage before it saved anything.
set_placement_padding -masters $tie_master -left 0 -right 0
estimate_parasitics -global_routing
report_slack "route: repaired global routes" build/route/reports/grt_repaired
stage_done "route: repair on global routes"

# Protect long wires on the global routes before detailed routing, with diodes and jumpers, or with jumpers alone
# where antenna_global_jumper_only is set. On the first floorplan diodes here doubled the router's work (run record
# Route 7), so only jumpers went in and the ECO stage repaired the rest; the revised floorplan leaves room for them.
set antenna_flags {}
if {$antenna_global_jumper_only} {
  lappend antenna_flags -jumper_only
}
puts "route: [check_antennas] antenna nets on the global routes"
repair_antennas $diode_master -iterations $antenna_route_iterations -ratio_margin $antenna_ratio_margin \
  {*}$antenna_flags
check_placement -verbose -report_file_name build/route/reports/check_placement_antenna.txt
puts "route: [check_antennas] antenna nets on the global routes after repair"
stage_done "route: antennas on global routes"

# route on the guides that global route saved
puts "route: detailed routing"
detailed_route -output_drc build/route/reports/drc.rpt -drc_report_iter_step $route_drc_report_step \
  -droute_end_iter $route_end_iteration -verbose 1
stage_done "route: detailed route"

# The stage's database. The antenna rounds, the saved database and its reports are the next stage's
# (flow/route_antenna.tcl), so that a change there does not route again.
puts "route: [detailed_route_num_drvs] router violations"
write_db build/route/7_detailed.odb
stage_done "route: detailed routes saved"
