# Routed ECO, last step: the database of the edited design with the new wiring spliced in (build/eco/spliced.def)

source flow/clocked.tcl

keep_corners [list $setup_corner $hold_corner]
read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef build/views/$master.lef
}
read_def build/eco/spliced.def
set block [ord::get_db_block]
# The supply connections of the power-grid stage (flow/pdn.tcl), which DEF does not carry
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_done "eco_load: read"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco_load: $unrouted nets with two or more pins and no wiring"
puts "eco_load: [check_antennas -report_file build/eco/reports/antenna.txt] antenna nets"
write_db build/eco/8_eco.odb
stage_done "eco_load: saved"

# time with extracted parasitics, read before the SDC, which picks each port's reference register from the
# propagated arrivals as it reads (flow/clocked.tcl)
set_corner_rc
extract_corners build/eco/spef
set ::clock_tree_built 1
read_constraints $sdc_func
report_slack eco build/eco/reports
stage_done eco
