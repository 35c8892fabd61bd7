# Routed ECO, second step: route the nets that the ECO's edits left without wiring. build/eco/held.def holds every
# other routed net as special wiring (flow/eco_hold.py), so the router keeps those shapes and routes only these.

source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef build/views/$master.lef
}
read_def build/eco/held.def
file mkdir build/eco/reports
set block [ord::get_db_block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr to_route
  }
}
puts "eco_route: [llength [$block getNets]] nets read, $to_route to route"
stage_done "eco_route: read"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Guides over the global-route cells of each net's old wiring, whose tracks the held wiring leaves free, or from
# the ECO's incremental global route for a net that had none (flow/eco_hold.py guides). With the incremental
# global route's guides alone, 3,238 nets rerouted after an antenna repair on run route-4's routes still met
# 41,102 markers after four passes, as the guides led them through cells that the held wiring fills.
read_guides build/eco/route.guide
stage_done "eco_route: guides"

detailed_route -output_drc build/eco/reports/drc.rpt -drc_report_iter_step $route_drc_report_step \
  -droute_end_iter $eco_route_end_iteration -verbose 1
puts "eco_route: [detailed_route_num_drvs] router violations"
stage_done "eco_route: detailed route"

write_def build/eco/routed.def
stage_done eco_route
