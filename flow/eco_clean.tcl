# Routed ECO, last step: router passes over the whole database after the held route. In flow/eco_route.tcl the
# held wiring cannot make way, so markers stay where a rerouted net's new pin access meets held metal. Here every
# net is a regular net again: a first pass in the router's incremental mode rips up nothing that is routed and
# finds the markers, and the passes after it rip up and reroute only the nets at markers, held ones among them.
# A pin that the router finds without access point (DRT-1231) stops the command; flow/eco_clean.sh then names it
# in build/eco/clean_free.txt, its net loses its wiring here, and the step runs again.

source flow/clocked.tcl

keep_corners [list $setup_corner $hold_corner]
read_libraries
read_db build/eco/loaded.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set freed {}
if {[file exists build/eco/clean_free.txt]} {
  set f [open build/eco/clean_free.txt]
  foreach pin [split [read $f] \n] {
    if {$pin eq ""} continue
    set cut [string last / $pin]
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_clean: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_clean: no connected pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  close $f
}
puts "eco_clean: [llength $freed] nets lose their wiring for a pin without access point: $freed"

file mkdir build/eco/reports
detailed_route -single_step_dr -output_drc build/eco/reports/clean_drc.rpt -verbose 1
# incremental pass: size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up
# mode 3 (incremental), follow guides
drt::step_dr 7 0 3 8 0 8 0.95 3 true
puts "eco_clean: incremental pass: [detailed_route_num_drvs] markers"
foreach {offset drc_cost fixed_cost} $eco_clean_passes {
  # rip-up mode 0: only the nets at markers
  drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 false
  puts "eco_clean: pass at offset $offset: [detailed_route_num_drvs] markers"
}
drt::step_end
puts "eco_clean: [detailed_route_num_drvs] router violations"
stage_done "eco_clean: router passes"

puts "eco_clean: [check_antennas -report_file build/eco/reports/antenna.txt] antenna nets"
write_db build/eco/8_eco.odb
stage_done "eco_clean: saved"

# time with extracted parasitics, read before the SDC, which picks each port's reference register from the
# propagated arrivals as it reads (flow/clocked.tcl)
set_corner_rc
extract_corners build/eco/spef
set ::clock_tree_built 1
read_constraints $sdc_func
report_slack eco build/eco/reports
stage_done eco
