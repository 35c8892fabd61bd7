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

# Make the core tall enough for the snapshot column and its channels
set column_height [expr {4 * $snap_height + 2 * $outer_channel + 2 * $read_channel + $write_channel_min + $channel_slack}]
if {$core_height < $column_height} {
  set core_height [expr {ceil($column_height / $row_height) * $row_height}]
  set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
  puts [format "floorplan: core raised to %.2f um for the snapshot column and widened to %.2f um" \
    $core_height $core_width]
}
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

# Stand the snapshot RAMs in one column against the west edge, alternately upright and mirrored from the south.
# The read ports of u_snap0 and u_snap1 face each other across one channel, those of u_snap2 and u_snap3 across
# another, and the write ports of u_snap1 and u_snap2 share the middle channel with the capture stage. The write
# ports of u_snap0 and u_snap3 face the core edge across a routed channel.
set column_left [expr {$core_left + $west_channel}]
set column_right [expr {$column_left + $snap_width}]
set write_channel [expr {$core_height - 4 * $snap_height - 2 * $outer_channel - 2 * $read_channel - $channel_slack}]
puts [format "floorplan: column channels %.1f outer, %.1f read, %.1f write (um)" \
  $outer_channel $read_channel $write_channel]
set snap_y $core_bottom
set snap_y [expr {$snap_y + $outer_channel}]
place_sram u_snap0 $column_left $snap_y R0 up
set snap_y [expr {[[[macro u_snap0] getBBox] yMax] / double($dbu) + $read_channel}]
place_sram u_snap1 $column_left $snap_y MX up
set snap_y [expr {[[[macro u_snap1] getBBox] yMax] / double($dbu) + $write_channel}]
place_sram u_snap2 $column_left $snap_y R0 up
set snap_y [expr {[[[macro u_snap2] getBBox] yMax] / double($dbu) + $read_channel}]
place_sram u_snap3 $column_left $snap_y MX up
set column_top [expr {[[[macro u_snap3] getBBox] yMax] / double($dbu)}]
if {$core_top - $column_top < $outer_channel - 0.5} {
  error [format "floorplan: %.1f um above u_snap3, %.1f needed" [expr {$core_top - $column_top}] $outer_channel]
}

# Stand u_est, u_wgt and u_plan along the north edge east of the column, mirrored so that their read ports face
# the logic, with equal gaps between them and a routed channel east of u_plan
set table_bottom [expr {$core_top - $outer_channel - $table_height}]
set band_width [expr {$core_right - $column_right}]
set gap [expr {($band_width - 3 * $table_width - $east_channel) / 3.0}]
if {$gap < $table_gap_min} {
  error [format "floorplan: gaps of %.1f um between the north RAMs, %.1f needed" $gap $table_gap_min]
}
set table_x [expr {$column_right + $gap}]
foreach name {u_est u_wgt u_plan} {
  place_sram $name $table_x $table_bottom MX down
  set table_x [expr {$table_x + $table_width + $gap}]
}
puts [format "floorplan: north RAMs %.1f um apart, %.1f um from the column" $gap $gap]

# keep logic off each macro's edge
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Keep cells out of the routed channels south and north of the column, so that the logic stays east of the column
# and in its read and write channels. Soft blockages let the legalizer and repair put 470 cells there in run
# place-10, register-port flops among them. The blockages are made before the rows are cut, so that no row and no
# tap lies under them. The band of the north RAMs (the gaps between them and the channel over them) keeps its rows,
# so that the register port's port 0 logic and the repeaters of the RAMs' port 0 outputs stand beside their pins
# (run record grt-N1).
proc channel_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$x1 <= $x0 || $y1 <= $y0} return
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "floorplan: placement blockage %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
}
proc macro_box {name} {
  set box [[macro $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lassign [macro_box u_snap0] - snap0_bottom - -
channel_blockage $core_left $core_bottom [expr {$column_right + $macro_halo}] $snap0_bottom
channel_blockage $core_left $column_top [expr {$column_right + $macro_halo}] $core_top
set logic_top [expr {[lindex [macro_box u_est] 1] - $macro_halo}]
puts [format "floorplan: logic rectangle %.1f %.1f %.1f %.1f" [expr {$column_right + $macro_halo}] $core_bottom \
  $core_right $logic_top]

# Cut rows under macros and halos and under the channel blockages, then add taps. Rows left under a hard blockage
# got taps there, which the legalizer's row check then failed (7,060 taps, DPL-0004, run grt-A2's placement).
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
proc clip_rows {row_min_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set min_width [expr {round($row_min_width * $dbu)}]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set removed 0
  set added 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set spans [list [list [$rbox xMin] [$rbox xMax]]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y1 <= [$rbox yMin] || $y0 >= [$rbox yMax]} continue
      set kept {}
      foreach span $spans {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
          lappend kept $span
          continue
        }
        if {$x0 > $a} {lappend kept [list $a $x0]}
        if {$x1 < $b} {lappend kept [list $x1 $b]}
      }
      set spans $kept
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$rbox xMin] [$rbox xMax]]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$rbox yMin]
    set origin [$rbox xMin]
    odb::dbRow_destroy $row
    incr removed
    set part 0
    foreach span $spans {
      lassign $span a b
      # whole sites from the row's own origin
      set a [expr {$origin + int(ceil(($a - $origin) / double($site_width))) * $site_width}]
      set count [expr {int(($b - $a) / $site_width)}]
      if {$count * $site_width < $min_width} continue
      odb::dbRow_create $block ${name}_$part $site $a $y $orient HORIZONTAL $count $site_width
      incr part
      incr added
    }
  }
  puts "floorplan: $removed rows clipped to the channel blockages, $added parts kept"
}
clip_rows $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master

# Pins: west sample bus at the middle channel, east LLR stream at the middle of the logic rectangle, north register
# port over the gap west of u_plan, south the clock, reset and test ports under the middle of the clk_core sinks,
# which reach from the snapshot RAMs' port 0 clocks on the column's west edge to the east edge
lassign [macro_box u_snap1] - - - write_low
lassign [macro_box u_snap2] - write_high - -
lassign [macro_box u_wgt] - - wgt_right -
lassign [macro_box u_plan] plan_left - - -
set logic_middle_x [expr {($column_right + $macro_halo + $core_right) / 2}]
set clocked_middle_x [expr {($column_left + $core_right) / 2}]
set logic_middle_y [expr {($core_bottom + $logic_top) / 2}]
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
set south_pins [list {*}[port_names scan_in*] scan_en test_mode rst_core_n]
set south_east_pins [port_names scan_out*]
set_io_pin_constraint -region left:[format %.2f-%.2f [expr {$write_low + $macro_halo}] [expr {$write_high - $macro_halo}]] \
  -pin_names $west_pins
set_io_pin_constraint -region right:[format %.2f-%.2f [expr {$logic_middle_y - 100}] [expr {$logic_middle_y + 100}]] \
  -pin_names $east_pins
set_io_pin_constraint -region top:[format %.2f-%.2f [expr {$wgt_right + $macro_halo}] [expr {$plan_left - $macro_halo}]] \
  -pin_names $north_pins
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$clocked_middle_x - 150}] [expr {$clocked_middle_x - 10}]] \
  -pin_names $south_pins
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$clocked_middle_x + 10}] [expr {$clocked_middle_x + 150}]] \
  -pin_names $south_east_pins
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$clocked_middle_x - 5}] [expr {$clocked_middle_x + 5}]] \
  -pin_names clk_core
foreach group [list $west_pins $east_pins $north_pins $south_pins $south_east_pins] {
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
