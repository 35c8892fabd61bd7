# Detailed route

source flow/clocked.tcl

keep_corners [list $setup_corner $hold_corner]
read_libraries
read_db build/route/6_grt.odb
set_corner_rc
file mkdir build/route/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# route on the guides that global route saved
puts "route: detailed routing"
detailed_route -output_drc build/route/reports/drc.rpt -drc_report_iter_step $route_drc_report_step \
  -droute_end_iter $route_end_iteration -verbose 1
stage_done "route: detailed route"

# Keep the routes before antenna repair, so that a stopped repair loses nothing
write_db build/route/7_route_unrepaired.odb
stage_done "route: saved before antenna repair"

# Repair antennas with diodes on the detailed routes and route the changed nets again. Each pass of the router
# goes back to the markers that are left, and in run route-3 one pass over the solver's last markers took 27
# minutes, so these routes stop after a few passes.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas]
  puts "route: $antenna_nets antenna nets before repair round $round"
  if {!$antenna_nets} break
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc build/route/reports/drc.rpt -droute_end_iter $antenna_route_end_iteration -verbose 1
  stage_done "route: antenna round $round"
}

# Save before extraction, which drops the router's patches
write_db build/route/7_route.odb
write_def build/route/7_route.def
stage_done "route: saved"

# Count what the router left from its own tally; its report file holds far fewer markers
puts "route: [detailed_route_num_drvs] router violations"
check_antennas -report_file build/route/reports/antenna.txt

# time with extracted parasitics
extract_corners build/route/spef
set ::clock_tree_built 1
read_constraints $sdc_func
report_slack route build/route/reports
stage_done route
