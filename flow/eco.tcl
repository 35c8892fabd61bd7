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
  file delete -force build/eco/edit.def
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

# Put diodes on the nets that break an antenna rule on the detailed routes. This comes first, in a session that has
# no global routes, so that the repair reads the detailed wiring; it keeps every other cell in place, places each
# diode in a free site next to its gate, and takes the wiring off the nets that it changes.
if {"antenna" in $eco_repairs} {
  set antenna_nets [check_antennas -report_file build/eco/reports/antenna_before.txt]
  puts "eco: $antenna_nets antenna nets on the detailed routes"
  if {$antenna_nets > 0} {
    repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_ratio_margin -allow_congestion
  }
  stage_done "eco: antenna diodes"
}

# repair on the extracted parasitics; the incremental global route starts from every existing wire as usage, so
# that the nets that the repairs change get guides around the detailed routes
global_route -start_incremental -allow_congestion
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

# The router rips up every routed net in its first three passes, so routing the touched nets on this database
# would cost a whole detailed route. The stage writes the edited design as DEF instead: flow/eco_hold.py holds
# every routed net as special wiring, flow/eco_route.tcl routes the others, flow/eco_hold.py splices their wiring
# back and flow/eco_load.tcl makes the database of the result.
global_route -end_incremental -allow_congestion
write_guides build/eco/edit.guide
write_def build/eco/edit.def
stage_done "eco: edits written"
