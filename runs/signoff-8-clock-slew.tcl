# Study of run signoff-8 (run record Sign-off 8): the register clock pins over 150 ps at tt_025C_1v80 on the final
# database, grouped by the driver of their clock net. Run from the repository root after make clock-report, which
# writes the SPEF that it reads: openroad -no_init -threads 4 -exit runs/signoff-8-clock-slew.tcl
source flow/clocked.tcl
set corner tt_025C_1v80
keep_corners [list $corner]
read_libraries
read_db build/final/beamdemod.odb
set_corner_rc
read_spef -corner $corner build/final/reports/clocks/spef/$corner.spef
read_constraints $sdc_func
report_worst_slack -max
set drivers [dict create]
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= 0.150} continue
  incr over
  set net [get_nets -of_objects $pin]
  set drv ""
  foreach p [get_pins -of_objects $net -filter "direction==output"] { set drv $p }
  set key "[get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name]"
  dict lappend drivers $key $slew
}
puts "over: $over"
set rows {}
dict for {k v} $drivers { lappend rows [list $k [llength $v] [tcl::mathfunc::max {*}$v]] }
set kinds [dict create]
foreach r [lsort -integer -decreasing -index 1 $rows] {
  lassign $r k n m
  set master [lindex $k 1]
  set name [lindex $k 0]
  regsub {[0-9_]+/X$} [file tail $name] {} stem
  dict incr kinds "$stem $master" $n
}
dict for {k n} $kinds { puts "kind: $k $n" }
foreach r [lrange [lsort -integer -decreasing -index 1 $rows] 0 25] { puts "drv: $r" }
