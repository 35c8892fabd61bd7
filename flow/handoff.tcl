# Hand-off views

source flow/clocked.tcl
set out build/handoff
file mkdir $out

# Without HANDOFF_CORNER: abstract, netlist and constraints
if {![info exists env(HANDOFF_CORNER)]} {
  read_db build/final/beamdemod.odb
  write_abstract_lef -bloat_occupied_layers $out/$design_name.lef
  file copy -force build/final/$design_name.v $out/$design_name.v
  foreach sdc [list $sdc_func $sdc_shift] {
    file copy -force $sdc $out/[file tail $sdc]
  }
  puts "handoff: wrote $out/$design_name.lef, copied the netlist and both SDCs"
  stage_done "handoff: abstract"
  exit
}

# Write each corner's parasitics and timing model in a session with that corner alone, because with several loaded
# every model takes the slow corner's clock-to-output
set corner $env(HANDOFF_CORNER)
keep_corners [list $corner]
read_libraries
read_db build/final/beamdemod.odb
set_corner_rc
extract_corners $out/spef
set ::clock_tree_built 1
read_constraints $sdc_func

# Drop the ports' driving cells, which write_timing_model would count into every arc, so that the chip's own
# drivers are not counted twice
set_input_transition 0 [all_inputs]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $out/${design_name}_$corner.lib
puts "handoff: wrote $out/spef/$corner.spef and $out/${design_name}_$corner.lib"
stage_done "handoff: $corner"
