# Floorplan

source flow/common.tcl

# read views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef build/views/$master.lef
}
read_libraries
read_verilog build/synth/$design_name.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum cell and macro area
proc design_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}
lassign [design_area $block] synth_cell_area macro_area

# Swap flops for scan flops now, so that the core is sized and placed timing is judged with them
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
lassign [design_area $block] cell_area macro_area
puts [format "floorplan: cells %.0f um2 synthesized, %.0f um2 with scan flops (+%.1f%%)" \
  $synth_cell_area $cell_area [expr {100.0 * ($cell_area / $synth_cell_area - 1)}]]

# size the core at the target utilization and aspect ratio
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "floorplan: core = (%.0f cells + %.0f macros) / %.2f = %.0f um2" \
  $cell_area $macro_area $target_utilization $core_area]
puts [format "floorplan: core %.2f x %.2f um at %.3f:1, die %.2f x %.2f um at %.3f:1" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
set core_left $die_margin_x
set core_bottom $die_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks

# find the macros
proc macro {name} {
  return [find_macro [ord::get_db_block] $name]
}
proc macro_size {name} {
  set master [[macro $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size u_snap0] snap_width snap_height
lassign [macro_size u_est] table_width table_height

# Place an SRAM with its pin edge 0.8 to 1.5 um beyond a multiple of 6.9 um (the global-route cell), so that the
# cell row that holds its pins is nearly free, and with every met3 pin on a met3 track; x goes on the site grid.
# The pins of the read port lie on the master's top edge, which is the bottom edge of a mirrored (MX) macro: there
# the bottom edge lies 0.8 to 1.5 um below the line. The flow of run route-4 aligned the top edge of every macro,
# which left u_est's pin edge 3.93 um above a line and the cell row that holds its 34 pins 57% covered; that run
# left 244 of its 375 router markers at the east corner of that edge, and its global route overflowed there.
proc place_sram {name x y orient direction} {
  global sram_grid_pitch sram_edge_offset core_left site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [macro $name]
  set master [$inst getMaster]
  set height [$master getHeight]
  set track [[$block findTrackGrid [[ord::get_db_tech] findLayer met3]] getGridY]
  set track_offset [lindex $track 0]
  set track_pitch [expr {[lindex $track 1] - [lindex $track 0]}]
  set pin_centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met3"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pin_centres [expr {$orient eq "MX" ? $height - $centre : $centre}]
      }
    }
  }
  set pitch [expr {round($sram_grid_pitch * $dbu)}]
  set mirrored [expr {$orient eq "MX"}]
  # the edge to align: the top edge of an upright macro, the bottom edge of a mirrored one
  set edge [expr {round($y * $dbu) + ($mirrored ? 0 : $height)}]
  set line [expr {$direction eq "up" ? int(ceil(double($edge) / $pitch)) : int(floor(double($edge) / $pitch))}]
  if {$mirrored && $direction eq "up"} {
    incr line
  }
  set best {}
  for {set offset [expr {round([lindex $sram_edge_offset 0] * $dbu)}]} \
      {$offset <= round([lindex $sram_edge_offset 1] * $dbu)} {incr offset 5} {
    set bottom [expr {$mirrored ? $line * $pitch - $offset : $line * $pitch + $offset - $height}]
    set on_track 0
    foreach centre $pin_centres {
      if {($bottom + $centre - $track_offset) % $track_pitch == 0} {
        incr on_track
      }
    }
    if {$best eq "" || $on_track > [lindex $best 1]} {
      set best [list $bottom $on_track]
    }
  }
  lassign $best bottom on_track
  set left [expr {round(($core_left + round(($x - $core_left) / $site_width) * $site_width) * $dbu)}]
  place_macro -macro_name [$inst getName] -location [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  if {$mirrored} {
    set beyond [expr {($line * $pitch - $bottom) / double($dbu)}]
    set which "bottom edge %.3f um below"
  } else {
    set beyond [expr {($bottom + $height - $line * $pitch) / double($dbu)}]
    set which "top edge %.3f um above"
  }
  puts [format "floorplan: %-8s %s at (%.3f, %.3f), $which the 6.9 um line, %d of %d met3 pins on track" \
    $name $orient [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] $beyond $on_track [llength $pin_centres]]
}

# Place the snapshot RAMs as a 2x2 cluster in the west half. The top pair is mirrored so that all four read buses
# face the channel between the rows, and each port 0 faces the outer edge.
set channel_middle [expr {$core_bottom + $core_height / 2}]
set west_column [expr {$core_left + $edge_channel}]
set east_column [expr {$west_column + $snap_width + $snap_column_gap}]
set top_row [expr {$channel_middle + $snap_channel / 2}]
set bottom_row [expr {$channel_middle - $snap_channel / 2 - $snap_height}]
place_sram u_snap0 $west_column $top_row MX up
place_sram u_snap1 $east_column $top_row MX up
place_sram u_snap2 $west_column $bottom_row R0 down
place_sram u_snap3 $east_column $bottom_row R0 down

# Continue the channel east: u_est over it for the solver to read, then u_wgt under it for the combiner
set table_column [expr {$east_column + $snap_width + $macro_spacing}]
place_sram u_est $table_column $top_row MX up
place_sram u_wgt $table_column [expr {$bottom_row + $snap_height - $table_height}] R0 down

# Put the plan RAM in the north-east corner under the register pins, port 0 facing them
set plan_column [expr {$core_right - $edge_channel - $table_width}]
if {$plan_column < $table_column + $table_width + 2 * $macro_halo + $row_min_width} {
  error "floorplan: no room for u_plan east of u_est (core too narrow)"
}
place_sram u_plan $plan_column [expr {$core_top - $edge_channel - $table_height}] MX down

# keep logic off each macro's edge
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# cut rows under macros and halos, then add taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master

# Put soft blockages over every narrow channel between a macro and a neighbour or the core edge, because the placer
# fills them and global routing then overflows at their mouths; repair buffers may still go there
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set limit [expr {round(100 * $dbu)}]
set core [$block getCoreArea]
set blocked {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  # nearest neighbour to the east and to the north, over the span that the two share
  set east [list [$core xMax] $y0 $y1]
  set north [list [$core yMax] $x0 $x1]
  foreach other $macro_boxes {
    lassign $other u0 v0 u1 v1
    if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0 && $u0 < [lindex $east 0]} {
      set east [list $u0 [expr {max($y0, $v0)}] [expr {min($y1, $v1)}]]
    }
    if {$v0 >= $y1 && $u0 < $x1 && $u1 > $x0 && $v0 < [lindex $north 0]} {
      set north [list $v0 [expr {max($x0, $u0)}] [expr {min($x1, $u1)}]]
    }
  }
  lassign $east edge low high
  if {$edge - $x1 <= $limit} { lappend blocked [list $x1 $low $edge $high] }
  lassign $north edge low high
  if {$edge - $y1 <= $limit} { lappend blocked [list $low $y1 $high $edge] }
  # west and south only to the core edge; a neighbour there is covered from its own side
  if {$x0 - [$core xMin] <= $limit} { lappend blocked [list [$core xMin] $y0 $x0 $y1] }
  if {$y0 - [$core yMin] <= $limit} { lappend blocked [list $x0 [$core yMin] $x1 $y0] }
}
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    puts [format "floorplan: soft blockage %.1f %.1f %.1f %.1f" \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# Pins: west sample bus at the channel mouth, east LLR stream just below u_plan, north register port over u_plan,
# south the rest. The solver fills the east edge at the channel's height and bd_llr_out lands below u_plan, so its
# pins follow it there, to keep the clk_dec tree and the output routes short.
set channel_low [expr {[[[macro u_snap2] getBBox] yMax] / double($dbu)}]
set channel_high [expr {[[[macro u_snap0] getBBox] yMin] / double($dbu)}]
set plan_box [[macro u_plan] getBBox]
set core_middle [expr {$core_left + $core_width / 2}]
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set west_pins [list {*}[port_names smp_i*] smp_valid smp_slot clk_smp rst_smp_n {*}[port_names smp_beam*] \
  {*}[port_names smp_q*]]
set east_pins [list {*}[port_names llr_data*] llr_valid llr_ready llr_last clk_dec rst_dec_n {*}[port_names llr_tag*]]
set north_pins [list {*}[port_names reg_addr*] reg_req reg_we clk_ctl rst_ctl_n reg_ack reg_err \
  {*}[port_names reg_wdata*] {*}[port_names reg_rdata*]]
set south_pins [list {*}[port_names scan_in*] scan_en test_mode clk_core rst_core_n {*}[port_names scan_out*]]
set_io_pin_constraint -region left:[format %.2f-%.2f $channel_low $channel_high] -pin_names $west_pins
set_io_pin_constraint -region right:[format %.2f-%.2f [expr {[$plan_box yMin] / double($dbu) - 190}] \
  [expr {[$plan_box yMin] / double($dbu) - 20}]] -pin_names $east_pins
set_io_pin_constraint -region top:[format %.2f-%.2f [expr {[$plan_box xMin] / double($dbu) - 200}] \
  [expr {[$plan_box xMax] / double($dbu)}]] -pin_names $north_pins
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$core_middle - 150}] [expr {$core_middle + 150}]] \
  -pin_names $south_pins
foreach group [list $west_pins $east_pins $north_pins $south_pins] {
  set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
set_routing_layers -signal $signal_layers -clock $clock_layers

# report and save
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu ** 2}]
}
puts [format "floorplan: utilization %.1f%% of the core (cells, taps and macros)" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
write_db build/floorplan/2_floorplan.odb
stage_done floorplan
