# Slew, load and fanout of the placed design

source flow/common.tcl
set slow_index [lsearch -exact $corners $setup_corner]
set corners [lrange $corners $slow_index [expr {$slow_index + 2}]]
set drv_db [expr {[info exists env(DRV_DB)] ? $env(DRV_DB) : "build/place/4_place.odb"}]
set report_dir [expr {[info exists env(DRV_REPORTS)] ? $env(DRV_REPORTS) : "build/place/reports"}]
open_stage $drv_db
set block [ord::get_db_block]
file mkdir $report_dir
puts "check-drv: $drv_db at $setup_corner, placement parasitics"

proc buffer_cell {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]
}

# Collapse the scan_en tree onto the port for the negative test: every SCE pin on the port net again
if {[info exists env(DRV_BAD)] && $env(DRV_BAD)} {
  set port_net [[$block findBTerm scan_en] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    $pin disconnect
    $pin connect $port_net
    incr moved
  }
  puts "check-drv: DRV_BAD set, $moved SCE pins moved onto the scan_en port net"
}

# Time the test nets too, as repair_design does
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
set failures 0

proc judge {passed text} {
  if {$passed} {
    puts "check-drv: pass  $text"
  } else {
    puts "check-drv: FAIL  $text"
    incr ::failures
  }
}

# Count the violators of the whole design, by section of the report
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_dir/drv.txt
set violators [dict create]
set counts [dict create {max slew} 0 {max capacitance} 0]
set section ""
set in [open $report_dir/drv.txt]
while {[gets $in line] >= 0} {
  if {[dict exists $counts $line]} {
    set section $line
  } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
    if {$section eq ""} {
      error "check-drv: violator outside a section: $line"
    }
    dict incr counts $section
    dict lappend violators $pin $section
  } elseif {[regexp {VIOLATED} $line]} {
    error "check-drv: unparsed line in drv.txt: $line"
  }
}
close $in
if {[dict get $counts {max slew}] != [sta::max_slew_violation_count] \
    || [dict get $counts {max capacitance}] != [sta::max_capacitance_violation_count]} {
  error "check-drv: drv.txt lists $counts, the timer counts [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}
puts "check-drv: design has [dict get $counts {max slew}] max slew and [dict get $counts {max capacitance}]\
  max capacitance violations (listed in $report_dir/drv.txt)"

# Walk each test net from its port through buffers and fail on a violator on the way
foreach port {scan_en test_mode} {
  set pending [list [[$block findBTerm $port] getNet]]
  set nets 0
  set sinks 0
  set fanout_max 0
  set slew_max 0.0
  set slew_pin ""
  set bad {}
  if {[dict exists $violators $port]} {
    lappend bad "$port ([join [dict get $violators $port] {, }])"
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    incr nets
    set fanout 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $violators $name]} {
        lappend bad "$name ([join [dict get $violators $name] {, }])"
      }
      if {![$iterm isInputSignal]} continue
      incr fanout
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew > $slew_max} {
        set slew_max $slew
        set slew_pin $name
      }
      if {[buffer_cell $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        incr sinks
      }
    }
    set fanout_max [expr {max($fanout_max, $fanout)}]
  }
  judge [expr {![llength $bad]}] [format "%s reaches %d pins through %d nets, largest fanout %d, worst slew %.3f ns at %s, %d violators %s" \
    $port $sinks $nets $fanout_max $slew_max $slew_pin [llength $bad] [lrange $bad 0 3]]
}

if {$failures} {
  puts "check-drv: $failures failed"
  exit 1
}
puts "check-drv: all passed"
