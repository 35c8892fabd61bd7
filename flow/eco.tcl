# Routed ECO

source flow/clocked.tcl

# Every corner: sign-off times hold at each, and run signoff-5 found hold misses at ss_100C_1v60 and tt_025C_1v80
# that the fast corner did not show (scan_in[1] into a flop's SCD by 0.73 ns at ss_100C_1v60). The functional SDC's
# case analysis on scan_en leaves the paths into SCD timed, as each flop's checks there hold whatever the enable.
file mkdir build/eco/reports

# Pass the routed database on unchanged when no repair is asked for
if {![llength $eco_repairs]} {
  puts "eco: no repairs set"
  file copy -force build/route/7_route.odb build/eco/8_eco.odb
  # the copy keeps the routed database's date, older than the stage's stamp, and make would copy it again each time
  file mtime build/eco/8_eco.odb [clock seconds]
  file delete -force build/eco/edit.def build/eco/edit.odb
  stage_done eco
  exit
}

read_libraries
read_db build/route/7_route.odb
set block [ord::get_db_block]
# parasitics of every corner, extracted by flow/eco_extract.tcl in a session of its own
set_corner_rc
proc read_routed_spef {} {
  global corners
  foreach {corner rules role} $corners {
    read_spef -corner $corner build/eco/spef_routed/$corner.spef
  }
}
read_routed_spef
set ::clock_tree_built 1

read_constraints $sdc_func

# Worst hold slack at every corner
proc report_hold {stage} {
  global corners
  foreach {corner rules role} $corners {
    set worst {}
    set where {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [[$path vertex] pin]]
      }
    }
    if {$worst eq ""} {
      error "eco: no hold path at $corner"
    }
    puts "$stage: hold at $corner [format %.3f $worst] at $where"
  }
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_slack "eco: before" build/eco/reports/before
report_hold "eco: before"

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

# Placement estimates, then the SPEF again, so that the repairs have a parasitics source: a net that a repair
# creates or changes then gets an estimate of its wire. Without it each repair warned EST-0027 and timed such nets
# with no wire, and the rebuffering move had no tree to work on (run eco-10). The SPEF replaces the estimates of
# every net it names (route-10's setup read -1.452 ns either way, run record Route 10). This comes after the
# antenna repair: estimated before it, repair_design stopped with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
read_routed_spef
# Repair on the extracted parasitics, with placement estimates for the nets that the repairs change. No incremental
# global route runs during the repairs: with one, the repair stopped with GRT-0703 in the study of run record
# Route 10. repair_timing takes a design whose every net is wired as routed and then builds its trees from global
# routes, which stopped it with RSZ-0074 in that study; the antenna repair above leaves the nets it changes unwired.
if {[design_is_routed]} {
  error "eco: every net is still wired before the timing repairs, which would then build trees from global routes"
}
# Free the test ports for it, because repair_design leaves nets under case analysis alone: run signoff-6 found 131
# SCE pins of one scan_en leaf at 4.1 ns against 1.5 ns at ss_100C_1v60.
# Keep the smallest buffers out of the slew and setup repairs (flow/config.tcl, eco_small_buffers)
set_dont_use $eco_small_buffers
if {"design" in $eco_repairs} {
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  puts "eco: repairing slew, capacitance and fanout"
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
if {"setup" in $eco_repairs} {
  # Without gate cloning: a clone lands where the placer finds room, and its input net then spans the distance to
  # the driver. Run eco-7 found the worst path after the reroute through one of eco-3's clones 880 um north of the
  # other loads of its input net. Splitting loads with buffers read the same setup after the edit (run eco-8:
  # -0.388 ns at 14 endpoints against eco-3's -0.397 ns at 10).
  puts "eco: repairing setup at $setup_corner"
  repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp -skip_gate_cloning
}
unset_dont_use $eco_small_buffers
set_dont_use $dont_use
# Each new buffer's output slew as the repairs timed it, to hold against the same pins after the reroute
proc report_new_buffers {block cells_before file} {
  set out [open $file w]
  puts $out "# cell master fanout slew_ns (worst output slew as the edit session times it, before the reroute)"
  set n 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} continue
    set master [[$inst getMaster] getName]
    if {![string match *buf* $master]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        puts $out "$name $master [expr {[llength [$net getITerms]] - 1}] [format %.3f [get_property $pin slew_max]]"
        incr n
      }
    }
  }
  close $out
  puts "eco: $n new buffers listed in $file"
}
# Let hold repair use delay cells. The clk_core tree spreads by over 1 ns at ff_n40C_1v95 on routed parasitics,
# and one clkbuf_2 adds about 0.07 ns there.
if {"hold" in $eco_repairs} {
  puts "eco: repairing hold at every corner with $hold_margin ns margin"
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use
}
report_new_buffers $block $cells_before build/eco/reports/new_buffers.txt
report_slack "eco: repaired" build/eco/reports/repaired
report_hold "eco: repaired"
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
legalize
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
# every routed net as special wiring, flow/eco_route.tcl routes the others, flow/eco_hold.py writes their wiring
# out and flow/eco_load.tcl gives it to the edited database, saved here with its hierarchy.
# Guides for the nets that have no old wiring (flow/eco_hold.py takes the others from their old wiring); the
# global route must leave every wire as it is
proc wired_nets {block} {
  set n 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr n
    }
  }
  return $n
}
set wired [wired_nets $block]
global_route -allow_congestion
if {[wired_nets $block] != $wired} {
  error "eco: the global route for guides changed the wiring ($wired wired nets before, [wired_nets $block] after)"
}
puts "eco: $wired nets keep their wiring through the global route for guides"
write_guides build/eco/edit.guide
write_def build/eco/edit.def
write_db build/eco/edit.odb
stage_done "eco: edits written"
