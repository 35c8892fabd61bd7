# Clock insertion and skew

# Run under tclsh, this script starts one OpenROAD session per corner on itself (one corner loaded, as sign-off
# times them), then prints the table and judges it. Arguments: the database, then limits that replace the
# configured ones, as CLOCK=NS for an insertion limit or skew=NS.
if {[info commands ord::get_db] eq ""} {
  source flow/config.tcl
  set arguments $argv
  set db build/cts/5_cts.odb
  if {[llength $arguments] && ![string match *=* [lindex $arguments 0]]} {
    set arguments [lassign $arguments db]
  }
  set insertion_limit [dict create {*}$clock_insertion_limit]
  set skew_limit $clock_skew_limit
  foreach argument $arguments {
    if {![regexp {^([\w]+)=([0-9.]+)$} $argument -> name value]} {
      error "clock-report: argument $argument is not NAME=NS"
    }
    if {$name eq "skew"} {
      set skew_limit $value
    } elseif {[dict exists $insertion_limit $name]} {
      dict set insertion_limit $name $value
    } else {
      error "clock-report: no clock $name"
    }
  }
  if {![file exists $db]} {
    error "clock-report: no database $db"
  }
  if {![info exists env(THREADS)]} {
    set env(THREADS) 4
  }
  set out [file join [file dirname $db] reports clocks]
  file mkdir $out

  # measure each corner in its own session
  set names {}
  foreach {corner rules role} $corners {
    lappend names $corner
    file delete $out/$corner.tsv
    puts "clock-report: measuring $db at $corner"
    set status [catch {
      exec env CLOCK_DB=$db CLOCK_CORNER=$corner CLOCK_OUT=$out/$corner.tsv \
        openroad -no_init -exit [info script] > $out/$corner.log 2>@1
    } message]
    if {$status || ![file exists $out/$corner.tsv]} {
      puts [exec tail -20 $out/$corner.log]
      error "clock-report: session at $corner failed, see $out/$corner.log"
    }
  }

  # Reduce each domain to insertion (min, mean, max over its sinks) and skew, RAM pins among them
  set misses 0
  set table [open $out/table.txt w]
  set header [format "%-14s %-9s %6s %6s %8s %8s %8s %7s %7s  %s" \
    corner clock sinks rams min mean max skew limit result]
  puts $table $header
  puts "clock-report: $header"
  foreach corner $names {
    set arrivals [dict create]
    set rams [dict create]
    set in [open $out/$corner.tsv]
    while {[gets $in line] >= 0} {
      lassign [split $line \t] clock pin kind time
      dict lappend arrivals $clock $time
      if {$kind eq "macro"} {
        dict incr rams $clock
      }
    }
    close $in
    dict for {clock limit} $insertion_limit {
      if {![dict exists $arrivals $clock]} {
        puts "clock-report: FAIL $corner $clock reaches no sink"
        incr misses
        continue
      }
      set times [dict get $arrivals $clock]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set skew [expr {$high - $low}]
      set result pass
      if {$high > $limit} {
        set result "FAIL insertion"
        incr misses
      }
      if {$skew > $skew_limit} {
        set result [expr {$result eq "pass" ? "FAIL skew" : "$result, skew"}]
        incr misses
      }
      set ram_count [expr {[dict exists $rams $clock] ? [dict get $rams $clock] : 0}]
      set line [format "%-14s %-9s %6d %6d %8.3f %8.3f %8.3f %7.3f %7.3f  %s" \
        $corner $clock [llength $times] $ram_count $low $mean $high $skew $limit $result]
      puts $table $line
      puts "clock-report: $line"
    }
  }
  puts $table "skew limit $skew_limit ns; insertion and skew in ns, late arrival of the rising edge at each sink"
  close $table
  if {$misses} {
    puts "clock-report: $misses limits missed"
    exit 1
  }
  puts "clock-report: every domain within its limits at every corner"
  exit 0
}

# One corner in OpenROAD
source flow/clocked.tcl
set corner $env(CLOCK_CORNER)
keep_corners [list $corner]
read_libraries
read_db $env(CLOCK_DB)
set_corner_rc
set block [ord::get_db_block]

# Extract a routed database, take a globally routed one from its route guides, estimate a placed one
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {$routed} {
  extract_corners [file dirname $env(CLOCK_OUT)]/spef
} elseif {$guided} {
  estimate_parasitics -global_routing
  puts "clock-report: $corner, global-route parasitics"
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $sdc_func

# Take the late arrival of the rising edge at every register clock pin and at every macro clock pin
set macros [dict create]
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macros [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
# search every arrival first
report_worst_slack -max
set out [open $env(CLOCK_OUT).new w]
set count 0
foreach pin $sinks {
  set macro [dict exists $macros [get_full_name [$pin instance]]]
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock]} continue
    puts $out [join [list $clock [get_full_name $pin] [expr {$macro ? "macro" : "register"}] \
      [format %.4f [sta::time_sta_ui [$path arrival]]]] \t]
    incr count
  }
}
close $out
file rename -force $env(CLOCK_OUT).new $env(CLOCK_OUT)
puts "clock-report: $corner, $count sinks measured"
