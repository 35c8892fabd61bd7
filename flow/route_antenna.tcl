# Antenna rounds on the detailed routes, then the routed database with its DEF, reports and extracted parasitics

source flow/clocked.tcl

keep_corners [list $setup_corner $hold_corner]
open_clocked build/route/7_detailed.odb
file mkdir build/route/reports
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair the antennas left on the detailed routes with diodes and route the changed nets again. The repair reads the
# detailed wiring, since this session has no global routes, and the router takes its guides from the database.
set rounds 0
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
  set left [check_antennas]
  puts "route: $left antenna nets on the detailed routes before round $round"
  if {$left == 0} break
  repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_ratio_margin
  check_placement -verbose -report_file_name build/route/reports/check_placement_antenna_$round.txt
  detailed_route -output_drc build/route/reports/drc_antenna_$round.rpt -droute_end_iter $route_end_iteration -verbose 1
  incr rounds
  stage_done "route: antenna round $round"
}

# Save before extraction, which drops the router's patches
write_db build/route/7_route.odb
write_def build/route/7_route.def
stage_done "route: saved"

# The router's own tally of what it left exists only in a session that routed; its report file holds far fewer
# markers
if {$rounds > 0} {
  puts "route: [detailed_route_num_drvs] router violations after antenna round $rounds"
} else {
  puts "route: no antenna round ran; the router's count is the one that build/route/route.log gives"
}
puts "route: [check_antennas -report_file build/route/reports/antenna.txt] antenna nets"

# time with extracted parasitics
extract_corners build/route/spef
report_slack route build/route/reports
stage_done route
