# Clock trees

source flow/clocked.tcl

# Load the setup and hold corners alone: repair_timing with the typical one as well gains nothing and costs time
keep_corners [list $setup_corner $hold_corner]
read_libraries
read_db build/place/4_place.odb
set_corner_rc
set ::clock_tree_built 0
read_constraints $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/cts/reports
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the root gates where their trees start. clock_tree_synthesis moves a gate to the centre of the bounding box
# of its output net, so clk_core's gate is put there first, and the others just inside their pins.
set core [$block getCoreArea]
set inset [expr {round($clock_gate_pin_offset * $dbu)}]
foreach {clock name where} $clock_root_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no root gate $name"
  }
  if {$where eq "centre"} {
    set box [[[$inst findITerm GCLK] getNet] getTermBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  }
  lassign [$inst getLocation] old_x old_y
  place_inst -name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -status PLACED
  puts [format "cts: %s gate at (%.1f, %.1f), moved from (%.1f, %.1f)" $clock [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}]]

  # Move the clock's ungated registers next to its gate. Spread over the die, they were the latest sinks, behind
  # a last stage that spanned the die. A register fed straight from a port (the reset synchronizer) stays by its
  # pin, because the port's net is not buffered.
  if {$clock in $clock_free_registers_at_gate} {
    set moved 0
    foreach iterm [[$block findNet $clock] getITerms] {
      set register [$iterm getInst]
      if {$register eq $inst || ![[$register getMaster] isSequential]} continue
      set from_port 0
      foreach input [$register getITerms] {
        set net [$input getNet]
        if {[$input isInputSignal] && $net ne "NULL" && $net ne [$iterm getNet] && [llength [$net getBTerms]]} {
          set from_port 1
        }
      }
      if {$from_port} {
        puts "cts: $clock, [$register getName] stays by its port"
        continue
      }
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      incr moved
    }
    puts "cts: $clock, $moved ungated registers moved to its gate"
  }
}

# Give every tied pin its own tie cell beside it; one cell fanned out to the SRAM masks broke the slew limit
repair_tie_fanout $tie_master/HI
repair_tie_fanout $tie_master/LO
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement -max_displacement $max_displacement

# Build the trees without non-default rules, which have stopped repair after the tree (ODB-0445) and global
# routing (GRT-0183) on sky130hd
puts "cts: building trees"
lassign $clock_sink_cluster cluster_size cluster_diameter
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none -repair_clock_nets
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement -max_displacement $max_displacement
stage_done "cts: trees"

# Buffer each named clock at its pin. The SDC's buf_4 otherwise drives the whole trunk to the tree's first buffer
# (0.2 pF, 0.9 ns slew at ss_100C_1v60).
foreach clock $clock_pin_buffers {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -net $clock -buffer_cell $clock_root_buffer -buffer_name clkbuf_pin_$clock \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts [format "cts: %s buffered at (%.1f, %.1f)" $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Repair slew and load once the gates have moved away from their enable flops. The test ports are freed for it,
# because repair leaves nets under case analysis alone and test_mode reaches every reset synchronizer.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
stage_done "cts: repair_design"

# Time against the trees: port delays now refer to the mean arrival at each domain's registers
set ::clock_tree_built 1
read_constraints $sdc_func
report_clock_skew -setup -scenes $setup_corner -digits 3
report_clock_skew -hold -scenes $hold_corner -digits 3
report_slack "cts: before repair" build/cts/reports/before_repair

# repair setup, then hold
puts "cts: repairing setup at $setup_corner"
repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
stage_done "cts: setup repair"
puts "cts: repairing hold at $hold_corner with $hold_margin ns margin"
repair_timing -hold -hold_margin $hold_margin
stage_done "cts: hold repair"

# legalize
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose -report_file_name build/cts/reports/check_placement.txt
write_db build/cts/5_cts.odb
stage_done "cts: legalized"

estimate_parasitics -placement
report_slack cts build/cts/reports
stage_done cts
