# Routed ECO, first step: extract every corner of the routed database in a session of its own. Extraction orders
# each net's wiring anew in the session's database (a DEF written after it gives vias inside paths and splits
# segments at junctions), so flow/eco.tcl reads these SPEF files instead of extracting, and the wiring of the
# nets that the ECO leaves alone stays as the router wrote it.

source flow/clocked.tcl

if {![llength $eco_repairs]} {
  puts "eco_extract: no repairs set"
  exit
}
read_libraries
read_db build/route/7_route.odb
set_corner_rc
file mkdir build/eco/spef_routed
foreach {corner rules role} $corners {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef build/eco/spef_routed/$corner.spef
  puts "eco_extract: $corner from rules.openrcx.sky130A.$rules.calibre"
}
stage_done eco_extract
