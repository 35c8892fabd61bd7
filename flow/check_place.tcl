# Placement checks

source flow/common.tcl
set placed_db [expr {[info exists env(PLACED_DB)] ? $env(PLACED_DB) : "build/place/4_place.odb"}]
set reports [expr {[info exists env(PLACED_REPORTS)] ? $env(PLACED_REPORTS) : "build/place/reports"}]
if {[info exists env(PLACED_SDC)]} {
  set sdc_func $env(PLACED_SDC)
}
set failures 0

proc judge {passed text} {
  if {$passed} {
    puts "check-place: pass  $text"
  } else {
    puts "check-place: FAIL  $text"
    incr ::failures
  }
}

# Load the setup corner alone, as the placement stage does
set slow_index [lsearch -exact $corners $setup_corner]
set corners [lrange $corners $slow_index [expr {$slow_index + 2}]]
file mkdir $reports
puts "check-place: $placed_db with $sdc_func"
set opened [expr {![catch {open_stage $placed_db} message]}]
if {!$opened} {
  puts "check-place: $message"
}
judge $opened "database read, every constraint matches"
if {!$opened} {
  puts "check-place: no other check can run"
  exit 1
}
set block [ord::get_db_block]

# Fail on an unconstrained endpoint, an unclocked register or a loop
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/check_setup.txt]
set findings {}
set unparsed {}
set in [open $reports/check_setup.txt]
while {[gets $in line] >= 0} {
  if {[regexp {^Warning: There (is|are) \d+ } $line]} {
    puts "check-place: $line"
  } elseif {[regexp {^  (.+)$} $line -> object]} {
    lappend findings $object
  } else {
    lappend unparsed $line
  }
}
close $in
foreach finding [lrange $findings 0 40] {
  puts "check-place: check_setup finds $finding"
}
foreach line $unparsed {
  puts "check-place: unparsed check_setup line '$line'"
}
judge [expr {$clean && ![llength $findings] && ![llength $unparsed]}] \
  "no unconstrained endpoint, unclocked register or loop ([llength $findings] found)"

# Fail on a crossing without a bound
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set bounded 0
set unbounded {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path is_path_delay]} {
        incr bounded
      } else {
        lappend unbounded "$launch to $capture at [get_full_name [$path pin]]"
      }
    }
  }
}
foreach crossing [lrange $unbounded 0 40] {
  puts "check-place: unbounded crossing $crossing"
}
judge [expr {[llength $clocks] > 1 && $bounded > 0 && ![llength $unbounded]}] \
  "every crossing bounded by set_max_delay ([llength $clocks] clocks, $bounded endpoints bounded, [llength $unbounded] not)"

# Fail on a macro that is loose, outside the die, off the grid or on another
set die [$block getDieArea]
set macro_boxes {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend macro_faults "$name off the 5 nm grid"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend macro_faults "$name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach fault $macro_faults {
  puts "check-place: macro $fault"
}
judge [expr {[llength $macro_boxes] && ![llength $macro_faults]}] \
  "macros fixed, inside the die, on the grid and apart ([llength $macro_boxes] macros, [llength $macro_faults] at fault)"

# Fail on a supply pin without a net
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open_pins 0 40] {
  puts "check-place: $pin has no supply net"
}
judge [expr {$supply_pins > 0 && ![llength $open_pins]}] \
  "every supply pin on a net ($supply_pins pins, [llength $open_pins] open)"

# Fail on a grid that does not reach its pins. Globally placed cells stand off the rails until they are legalized, so
# that database is checked with -floorplanning, which leaves the cells out.
set grid_args {}
set grid_text "connected to every pin on it"
if {[info exists env(PLACED_STAGE)] && $env(PLACED_STAGE) eq "gpl"} {
  set grid_args -floorplanning
  set grid_text "connected, cells left out before legalization"
}
foreach net {VPWR VGND} {
  set code [catch {check_power_grid -net $net {*}$grid_args -error_file $reports/$net.errors} result]
  if {$code} {
    puts "check-place: $result"
  }
  judge [expr {!$code && $result eq "1"}] "$net grid $grid_text"
}

if {$failures} {
  puts "check-place: $failures failed"
  exit 1
}
puts "check-place: all passed"
