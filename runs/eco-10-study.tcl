# Study script of run record Route 10 (section "Study: parasitics of the ECO's new nets"); not part of the flow.
# Run from the repository's root on a build folder that holds build/route/7_route.odb and the ECO's SPEF files
# (build/eco/spef_routed), one thread:
#   THREADS=1 VARIANT=est UNWIRE=u_solver/_08164_ [NOGRT=1] openroad -no_init -exit -threads 1 runs/eco-10-study.tcl
# VARIANT=est estimates placement parasitics before the SPEF is read; UNWIRE takes one net's wiring off, as the
# ECO's antenna repair does on the nets that it changes; NOGRT=1 leaves out the incremental global route. It writes
# build/study/{before,repaired}_VARIANT/ and new_VARIANT.txt (each new cell's output slew).
source flow/clocked.tcl
set out_dir build/study
file mkdir $out_dir
read_libraries
read_db build/route/7_route.odb
set block [ord::get_db_block]
set_corner_rc
if {$::env(VARIANT) eq "est"} { estimate_parasitics -placement }
foreach {corner rules role} $corners {
  read_spef -corner $corner build/eco/spef_routed/$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
report_slack "test: before" $out_dir/before_$::env(VARIANT)
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# as the antenna repair does on the nets it changes: one net loses its wiring
if {$::env(UNWIRE) ne ""} { odb::dbWire_destroy [[$block findNet $::env(UNWIRE)] getWire]; puts "test: design_is_routed [design_is_routed]" }
if {$::env(NOGRT) eq ""} { global_route -start_incremental -allow_congestion }
set_dont_use $eco_small_buffers
repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp -skip_gate_cloning
report_slack "test: repaired" $out_dir/repaired_$::env(VARIANT)
set out [open $out_dir/new_$::env(VARIANT).txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      puts $out "$name [[$inst getMaster] getName] [expr {[llength [[$iterm getNet] getITerms]] - 1}] [format %.3f [get_property $pin slew_max]]"
    }
  }
}
close $out
puts "test: done"
