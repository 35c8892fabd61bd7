# Floorplan targets

source flow/common.tcl
set floorplan_db [expr {[info exists env(FLOORPLAN_DB)] ? $env(FLOORPLAN_DB) : "build/floorplan/2_floorplan.odb"}]
set placed_db [expr {[info exists env(PLACED_DB)] ? $env(PLACED_DB) : "build/place/4_place.odb"}]
set failures 0

proc judge {passed text} {
  if {$passed} {
    puts "check-floorplan: pass  $text"
  } else {
    puts "check-floorplan: FAIL  $text"
    incr ::failures
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Hold the utilization to the target within 2 points, taps and scan flops included
set block [open_block $floorplan_db]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
judge [expr {abs($utilization - 100 * $target_utilization) <= 2.0}] \
  [format "utilization at the floorplan %.1f%% (target %.0f%% within 2 points)" $utilization [expr {100 * $target_utilization}]]

# the rest on the placed design
set block [open_block $placed_db]
set die [$block getDieArea]
set core [$block getCoreArea]

# die shape
set ratio [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($ratio / $aspect_ratio - 1) <= 0.01}] \
  [format "die %.1f x %.1f um, aspect %.3f:1, long edges north and south (target %.1f:1 within 1%%)" \
    [microns $block [$die dx]] [microns $block [$die dy]] $ratio $aspect_ratio]

# macros: orientation, inside the die, on the grid, apart, with a halo
set expected {u_snap0 R0 u_snap1 MX u_snap2 R0 u_snap3 MX u_est MX u_wgt MX u_plan MX}
set boxes {}
dict for {name orient} $expected {
  if {[catch {find_macro $block $name} inst]} {
    judge 0 "$name is in the design"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  judge [expr {[$inst getOrient] eq $orient}] "$name oriented $orient (is [$inst getOrient])"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}] "$name inside the core"
  lassign [$inst getOrigin] x y
  judge [expr {$x % 5 == 0 && $y % 5 == 0}] "$name on the manufacturing grid"
  set halo [$inst getHalo]
  judge [expr {$halo ne "NULL" && [microns $block [$halo xMin]] >= $macro_halo && [microns $block [$halo yMin]] >= $macro_halo \
    && [microns $block [$halo xMax]] >= $macro_halo && [microns $block [$halo yMax]] >= $macro_halo}] \
    "$name has a halo of at least $macro_halo um"
}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [dict get $boxes [lindex $names $i]] x0 y0 x1 y1
    lassign [dict get $boxes [lindex $names $j]] u0 v0 u1 v1
    judge [expr {$x1 <= $u0 || $u1 <= $x0 || $y1 <= $v0 || $v1 <= $y0}] "[lindex $names $i] and [lindex $names $j] apart"
  }
}

# Snapshot column against the west edge, in order from the south, with its channels
set tolerance 1.0
if {[llength $names] == 7} {
  set previous ""
  foreach name {u_snap0 u_snap1 u_snap2 u_snap3} {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set west [microns $block [expr {$x0 - [$core xMin]}]]
    judge [expr {$west >= $west_channel - $tolerance && $west <= $west_channel + $tolerance}] \
      [format "$name against the west edge, %.1f um routed channel (%.1f)" $west $west_channel]
    if {$previous ne ""} {
      lassign [dict get $boxes $previous] - - - below_top
      set channel [microns $block [expr {$y0 - $below_top}]]
      set minimum [expr {$name eq "u_snap2" ? $write_channel_min : $read_channel}]
      set kind [expr {$name eq "u_snap2" ? "write" : "read"}]
      judge [expr {$channel >= $minimum - $tolerance}] \
        [format "$kind channel under $name %.1f um (at least %.1f)" $channel $minimum]
    }
    set previous $name
  }
  lassign [dict get $boxes u_snap0] - column_bottom column_right -
  lassign [dict get $boxes u_snap3] - - - column_top
  set south [microns $block [expr {$column_bottom - [$core yMin]}]]
  set north [microns $block [expr {[$core yMax] - $column_top}]]
  judge [expr {$south >= $outer_channel - $tolerance && $north >= $outer_channel - $tolerance}] \
    [format "write port channels to the core edge %.1f um south, %.1f um north (at least %.1f)" \
      $south $north $outer_channel]

  # north RAMs east of the column, in order, with gaps and a routed channel to the core edge
  set previous_right $column_right
  set logic_top [$core yMin]
  foreach name {u_est u_wgt u_plan} {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set top [microns $block [expr {[$core yMax] - $y1}]]
    judge [expr {$top >= $outer_channel - $tolerance && $top <= $outer_channel + $sram_grid_pitch + $tolerance}] \
      [format "$name against the north edge, %.1f um routed channel (%.1f)" $top $outer_channel]
    set gap [microns $block [expr {$x0 - $previous_right}]]
    judge [expr {$gap >= $table_gap_min}] [format "$name %.1f um east of its west neighbour (at least %.1f)" $gap $table_gap_min]
    set previous_right $x1
    set logic_top [expr {max($logic_top, $y0)}]
  }
  set east [microns $block [expr {[$core xMax] - $previous_right}]]
  judge [expr {$east >= $east_channel - $tolerance}] [format "u_plan %.1f um off the east edge (at least %.1f)" $east $east_channel]

  # One logic rectangle east of the column and south of the north RAMs holds no macro, and every cell outside it
  # lies in the column's read and write channels or in the band of the north RAMs, clear of their halos
  set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set logic [list [expr {$column_right + $halo_dbu}] [$core yMin] [$core xMax] [expr {$logic_top - $halo_dbu}]]
  lassign $logic lx0 ly0 lx1 ly1
  set inside 0
  foreach name $names {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    if {$x1 > $lx0 && $x0 < $lx1 && $y1 > $ly0 && $y0 < $ly1} {
      incr inside
    }
  }
  judge [expr {$inside == 0 && $lx1 > $lx0 && $ly1 > $ly0}] [format "logic rectangle %.1f x %.1f um holds no macro" \
    [microns $block [expr {$lx1 - $lx0}]] [microns $block [expr {$ly1 - $ly0}]]]
  set channels {}
  foreach {low high} {u_snap0 u_snap1 u_snap1 u_snap2 u_snap2 u_snap3} {
    lassign [dict get $boxes $low] - - - y0
    lassign [dict get $boxes $high] - y1 - -
    lappend channels [list [$core xMin] $y0 $lx0 $y1]
  }
  set band [list $lx0 $ly1 [$core xMax] [$core yMax]]
  set halos {}
  foreach name {u_est u_wgt u_plan} {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
  }
  set outside {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $lx0 && $x <= $lx1 && $y >= $ly0 && $y <= $ly1} continue
    set in_channel 0
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
        set in_channel 1
      }
    }
    if {$in_channel} continue
    lassign $band bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      set in_halo 0
      foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {$x > $hx0 && $x < $hx1 && $y > $hy0 && $y < $hy1} {
          set in_halo 1
        }
      }
      if {!$in_halo} continue
    }
    lappend outside [$inst getName]
  }
  set routed [list [list [$core xMin] [$core yMin] $lx0 $column_bottom] [list [$core xMin] $column_top $lx0 [$core yMax]]]
  set covered 0
  foreach channel $routed {
    lassign $channel cx0 cy0 cx1 cy1
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $cx0 + $halo_dbu && [$box yMin] <= $cy0 + $halo_dbu \
          && [$box xMax] >= $cx1 - $halo_dbu && [$box yMax] >= $cy1 - $halo_dbu} {
        incr covered
        break
      }
    }
  }
  judge [expr {$covered == 2}] "placement blockages over the $covered of 2 routed channels (south and north of the column)"
  # Global placement leaves tie cells and small pin drivers over the blockages until legalization moves them
  if {[info exists ::env(PLACED_STAGE)] && $::env(PLACED_STAGE) eq "gpl"} {
    puts "check-floorplan: skip  cells outside the rectangle not judged before legalization ([llength $outside] now)"
  } else {
    judge [expr {![llength $outside]}] \
      "no cell outside the rectangle, the column channels and the north band ([llength $outside] cells [lrange $outside 0 3])"
  }
}

# Rows beside a macro are absent or at least 14 um tall, so that they hold taps
foreach name $names {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set above [list [$core yMax]]
  set below [list [$core yMin]]
  foreach other $names {
    lassign [dict get $boxes $other] u0 v0 u1 v1
    if {$other eq $name || $u1 <= $x0 || $u0 >= $x1} continue
    if {$v0 >= $y1} { lappend above $v0 }
    if {$v1 <= $y0} { lappend below $v1 }
  }
  foreach space [list [expr {[tcl::mathfunc::min {*}$above] - $y1}] [expr {$y0 - [tcl::mathfunc::max {*}$below]}]] {
    set rows [expr {[microns $block $space] - 2 * $macro_halo}]
    judge [expr {[microns $block $space] <= $macro_halo || $rows >= $row_min_width}] \
      [format "$name: rows beside it %.1f um tall (none or at least %.0f)" [expr {max($rows, 0)}] $row_min_width]
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
judge [expr {$taps > 0}] "$taps tap cells"

# pin sides
set sides {
  west  {smp_* clk_smp rst_smp_n}
  east  {llr_* clk_dec rst_dec_n}
  north {reg_* clk_ctl rst_ctl_n}
  south {clk_core rst_core_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [$bterm getBBox]
  set side none
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr counted
  if {$side ne $want} {
    lappend misplaced "$name on $side (want [expr {$want eq {} ? {no side} : $want}])"
  }
}
judge [expr {![llength $misplaced]}] "$counted signal pins on their edges [lrange $misplaced 0 5]"

# Pins at the logic they serve: samples at the write channel, registers between u_wgt and u_plan, clk_core under
# the middle of the span from the column's west edge to the east edge
proc pin_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[info exists logic] && [llength $names] == 7} {
  lassign [dict get $boxes u_snap1] - - - write_low
  lassign [dict get $boxes u_snap2] - write_high - -
  set stray {}
  foreach bterm [$block getBTerms] {
    if {![string match smp_* [$bterm getName]] && [$bterm getName] ni {clk_smp rst_smp_n}} continue
    lassign [pin_centre $block [$bterm getName]] x y
    if {$y < $write_low || $y > $write_high} {
      lappend stray [$bterm getName]
    }
  }
  judge [expr {![llength $stray]}] "west pins beside the write channel [lrange $stray 0 3]"
  lassign [dict get $boxes u_wgt] - - wgt_right -
  lassign [dict get $boxes u_plan] plan_left - - -
  set stray {}
  foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]] && [$bterm getName] ni {clk_ctl rst_ctl_n}} continue
    lassign [pin_centre $block [$bterm getName]] x y
    if {$x < $wgt_right || $x > $plan_left} {
      lappend stray [$bterm getName]
    }
  }
  judge [expr {![llength $stray]}] "north pins between u_wgt and u_plan [lrange $stray 0 3]"
  lassign [dict get $boxes u_snap0] column_left - - -
  lassign [pin_centre $block clk_core] x y
  set offset [microns $block [expr {abs($x - ($column_left + [$core xMax]) / 2)}]]
  judge [expr {$offset <= 20}] [format "clk_core pin %.1f um from the middle of its sinks' span (at most 20)" $offset]
}

# routing layers
judge [expr {$signal_layers eq "met1-met4"}] "flow routes signals on $signal_layers"
set tech [[$block getDataBase] getTech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
judge [expr {"$bottom-$top" eq "met1-met4"}] "database routes signals on $bottom-$top"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        incr high_pins
      }
    }
  }
}
judge [expr {$high_pins == 0}] "no signal pin above met4"

# Scan chains. The placed netlist is walked through the buffers that repair adds, independently of the stitching
# script's own timing queries.
proc buffer_cell {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]
}

# list the pins and ports that a net reaches through buffers
proc net_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    # follow a scan_out gate's data input, which test_mode opens
    set scan_gate [expr {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[buffer_cell $inst] || $scan_gate} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[net_sinks $next]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# name the port whose clock reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  set name [$net getName]
  if {[dict exists $::clock_sources $name]} {
    return [dict get $::clock_sources $name]
  }
  set source "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$source eq "undriven" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[buffer_cell $inst] || [regexp {__(clk)?inv_\d+$} $master]} {
      set source [clock_source [$inst findITerm A]]
    } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
      set source [clock_source [$inst findITerm CLK]]
    } else {
      set source "[$inst getName] ($master)"
    }
  }
  dict set ::clock_sources $name $source
  return $source
}
set clock_sources [dict create]

proc scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# Find what feeds a pin's logic cone: ports and the clock ports of the flops, gates and macros
proc data_sources {iterm} {
  set sources {}
  set pending [list $iterm]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources "port [$bterm getName]"
      }
    }
    set candidate [$net getFirstOutput]
    if {$candidate ne "NULL"} {
      set inst [$candidate getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sources "macro [$inst getName]"
      } elseif {[$master findMTerm CLK] ne "NULL"} {
        lappend sources [clock_source [$inst findITerm CLK]]
      } elseif {[$master findMTerm GATE] ne "NULL"} {
        lappend sources "latch [$inst getName]"
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending $input
          }
        }
      }
    }
  }
  lsort -unique $sources
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    dict set scan_flops [$inst getName] 0
  }
}
set scan_en [[$block findBTerm scan_en] getNet]
set enabled 0
foreach sink [net_sinks $scan_en] {
  if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SCE" && [scan_flop [$sink getInst]]} {
    incr enabled
  }
}
judge [expr {$enabled == [dict size $scan_flops]}] "scan_en reaches SCE of $enabled of [dict size $scan_flops] scan flops"

for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  set clock [lindex $scan_chain_clocks $index]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_name "scan_out\[$index\]"
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  set length 0
  set foreign {}
  set fault ""
  set last ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open after [expr {$last eq {} ? "scan_in" : $last}]"
      break
    }
    set next {}
    set reached_out 0
    foreach sink [net_sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq $out_name} {
          set reached_out 1
        } elseif {[string match scan_out* [$sink getName]]} {
          set fault "reaches [$sink getName]"
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        lappend next [$sink getInst]
      }
    }
    if {$reached_out && ![llength $next]} break
    if {[llength $next] != 1} {
      set fault "[llength $next] scan inputs and [expr {$reached_out ? {} : {no }}]scan_out after [expr {$last eq {} ? "scan_in" : $last}]"
      break
    }
    set inst [lindex $next 0]
    set last [$inst getName]
    dict incr scan_flops $last
    if {[dict get $scan_flops $last] > 1} {
      set fault "loops or joins another chain at $last"
      break
    }
    incr length
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $clock} {
      lappend foreign "$last on $source"
    }
    set net [[$inst findITerm Q] getNet]
  }
  judge [expr {$fault eq ""}] "scan chain $index runs from scan_in\[$index\] to $out_name through $length flops $fault"
  judge [expr {![llength $foreign]}] "scan chain $index holds $clock flops only [lrange $foreign 0 3]"
  if {$fault ne "" || $last eq ""} continue

  # Fail on an end at a synchronizer's first stage or on data from another clock
  set end [$block findInst $last]
  set sources {}
  foreach pin {D DE} {
    if {[$end findITerm $pin] ne "NULL"} {
      lappend sources {*}[data_sources [$end findITerm $pin]]
    }
  }
  set sources [lsearch -all -inline -not -exact [lsort -unique $sources] $clock]
  set first_stage [regexp {(^|/)(stage1_q(\[\d+\])?|stage_q(\[0\])?)_reg$} [string map {\\ {}} $last]]
  judge [expr {!$first_stage && ![llength $sources]}] \
    "scan chain $index ends on [string map {\\ {}} $last], no synchronizer first stage, data from $clock only [lrange $sources 0 3]"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
judge [expr {$unchained == 0}] "every scan flop on a chain ($unchained of [dict size $scan_flops] left out)"

if {$failures} {
  puts "check-floorplan: $failures failed"
  exit 1
}
puts "check-floorplan: all passed"
