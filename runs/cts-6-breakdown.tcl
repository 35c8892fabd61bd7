# Study of run cts-6: the clock path to the latest sink of each domain, stage by stage, with placement estimates.
# Run from the repository root after make cts: THREADS=4 CORNER=ss_100C_1v60 openroad -no_init -exit
# runs/cts-6-breakdown.tcl
source flow/clocked.tcl
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "ss_100C_1v60"}]
keep_corners [list $corner]
open_clocked [expr {[info exists env(CLOCK_DB)] ? $env(CLOCK_DB) : "build/cts/5_cts.odb"}]
report_worst_slack -max

# latest and earliest sink of each clock, registers and RAM clock pins
foreach clock {clk_core clk_smp clk_dec clk_ctl} {
  set latest {}
  set earliest {}
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set time [sta::time_sta_ui [$path arrival]]
    incr count
    if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $pin $time] }
    if {$earliest eq "" || $time < [lindex $earliest 1]} { set earliest [list $pin $time] }
  }
  puts [format "breakdown: %s %s %d sinks, earliest %.3f (%s), latest %.3f (%s)" $corner $clock $count \
    [lindex $earliest 1] [get_full_name [lindex $earliest 0]] [lindex $latest 1] [get_full_name [lindex $latest 0]]]
  set register [get_cells -of_objects [lindex $latest 0]]
  set data [get_pins -quiet -of_objects $register -filter "direction==input && is_clock==0"]
  report_checks -to [lindex $data 0] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
}
