# Routed ECO

source flow/clocked.tcl

keep_corners [list $setup_corner $hold_corner]
read_libraries
read_db build/route/7_route.odb
set_corner_rc
foreach {corner rules role} $corners {
  read_spef -corner $corner build/route/spef/$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
set block [ord::get_db_block]
file mkdir build/eco/reports
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_slack "eco: before" build/eco/reports/before

# Pass the routed database on unchanged when no repair is asked for
if {![llength $eco_repairs]} {
  puts "eco: no repairs set"
  file copy -force build/route/7_route.odb build/eco/8_eco.odb
  stage_done eco
  exit
}

# Note each cell's master and place and each net's pins, to find what the repairs touch
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot $block] cells_before nets_before

# repair on the extracted parasitics
global_route -start_incremental
if {"design" in $eco_repairs} {
  puts "eco: repairing slew, capacitance and fanout"
  repair_design
}
if {"setup" in $eco_repairs} {
  puts "eco: repairing setup at $setup_corner"
  repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
}
# Let hold repair use delay cells. The clk_core tree spreads by over 1 ns at ff_n40C_1v95 on routed parasitics,
# and one clkbuf_2 adds about 0.07 ns there.
if {"hold" in $eco_repairs} {
  puts "eco: repairing hold at $hold_corner with $hold_margin ns margin"
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use
}
stage_done "eco: repairs"

# Lock the cells that the repairs left alone, so that legalization moves only new and resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name build/eco/reports/check_placement.txt

# Unroute every net whose pins changed or moved
lassign [snapshot $block] cells_after nets_after
set touched [dict create]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added,\
  [dict size $touched] nets touched, $unrouted wires removed"
global_route -end_incremental
stage_done "eco: global route"
if {![dict size $touched]} {
  puts "eco: nothing to route"
  write_db build/eco/8_eco.odb
  report_slack eco build/eco/reports
  stage_done eco
  exit
}

# Route the touched nets; repair antennas that the new wires break and route again
detailed_route -output_drc build/eco/reports/drc.rpt -droute_end_iter $eco_route_end_iteration -verbose 1
stage_done "eco: detailed route"
puts "eco: [detailed_route_num_drvs] router violations"
set antenna_nets [check_antennas -report_file build/eco/reports/antenna.txt]
if {$antenna_nets ne "" && $antenna_nets > 0} {
  puts "eco: $antenna_nets antenna nets after the reroute, repairing"
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc build/eco/reports/drc.rpt -droute_end_iter $antenna_route_end_iteration -verbose 1
  check_antennas -report_file build/eco/reports/antenna.txt
}
write_db build/eco/8_eco.odb
stage_done "eco: saved"

# time with extracted parasitics
extract_corners build/eco/spef
report_slack eco build/eco/reports
stage_done eco
