# Fill and final views

source flow/common.tcl

read_libraries
read_db build/eco/8_eco.odb
set block [ord::get_db_block]
file mkdir build/final/reports

# Fill the rows with decap where it fits and plain fill elsewhere. This follows routing, which is safe here because
# the decap cells hold nothing but li1 and the met1 rails, and no signal routes on li1.
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name build/final/reports/check_placement.txt

# count cells
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
  foreach {pattern name} {*decap* decap *fill_* fill *tapvpwrvgnd* tap *diode* diode} {
    if {[string match $pattern [$master getName]]} {
      set kind $name
    }
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts [format "final: %-12s %8d" $kind $count]
}

# save the database, DEF and netlists
write_db build/final/beamdemod.odb
write_def build/final/beamdemod.def
write_verilog -remove_cells [list {*}$fill_masters $tap_master] build/final/beamdemod.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$fill_masters $tap_master] build/final/beamdemod.pg.v
stage_done final
