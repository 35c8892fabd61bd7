# Clock trees

source flow/clocked.tcl
source flow/scan_stitch.tcl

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

# Place the root gates where their trees start: at the centre of the bounding box of the output net (where
# clock_tree_synthesis would move a gate in any case) or just inside the pin.
set core [$block getCoreArea]
set inset [expr {round($clock_gate_pin_offset * $dbu)}]
set gate_names [dict create]
foreach {clock name where} $clock_root_gates {
  dict set gate_names $clock $name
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

# Move the registers that drive the named output ports next to their pins, with the buffers between. Placed with
# bd_llr_out about 700 um inside the east edge, the LLR output flops missed their 4.26 ns budget by 0.25 ns, half
# of it in the route to the pins.
foreach pattern $port_registers_at_pins {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set place [scan_inside_core $block [scan_port_point $block [$bterm getName]]]
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [$inst getMaster]
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      if {[$master isSequential]} {
        incr moved
        break
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    }
  }
  puts "cts: $moved registers of $pattern moved next to their pins"
}

# Capture the read data of the named RAMs next to the RAMs' output pins. The macros launch dout0 at the falling
# edge, so half a cycle remains, and on run grt-C3 u_regs/weight_word_q[15] stood 650 um from u_wgt behind 18
# repeaters (-0.560 ns at ss_100C_1v60 after the route stage's repair). Each register is tied straight to the
# RAM's output net, the pin's other loads go behind a buffer at the pin, and repeaters left driving nothing are
# removed. Without that buffer, repair put the register at the end of the RAM net's repeater tree again (grt-F3).
set moved 0
set removed 0
foreach pattern $ram_capture_registers {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set data [$inst findITerm D]
    set net [$data getNet]
    set chain {}
    set source "NULL"
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock]} {
        set source $driver
        break
      }
      set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} break
      lappend chain $cell
      set net [[lindex $inputs 0] getNet]
    }
    if {$source eq "NULL"} continue
    $data disconnect
    $data connect [$source getNet]

    # Put the RAM pin's other loads behind a buffer at the pin, so that repair keeps the register on a short net
    set ram_net [get_nets [[$source getNet] getName]]
    if {[llength $ram_net] != 1} {
      error "cts: RAM net [[$source getNet] getName] of [$inst getName] not found"
    }
    set others {}
    foreach pin [get_pins -of_objects $ram_net -filter "direction==input"] {
      if {[[sta::sta_to_db_pin $pin] getInst] ne $inst} {
        lappend others $pin
      }
    }
    lassign [$source getAvgXY] - x y
    lassign [scan_inside_core $block [list $x $y]] x y
    if {[llength $others]} {
      insert_buffer -net $ram_net -load_pins $others -buffer_cell $ram_capture_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name rambuf -net_name ram_read
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    foreach cell $chain {
      set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set out_net [$output getNet]
      if {$out_net ne "NULL" && [llength [$out_net getITerms]] + [llength [$out_net getBTerms]] > 1} break
      odb::dbInst_destroy $cell
      if {$out_net ne "NULL"} {
        odb::dbNet_destroy $out_net
      }
      incr removed
    }
  }
}
puts "cts: $moved RAM read registers tied to their RAMs' pins, $removed repeaters removed"

# Give every tied pin its own tie cell beside it; one cell fanned out to the SRAM masks broke the slew limit
repair_tie_fanout $tie_master/HI
repair_tie_fanout $tie_master/LO
set_placement_padding -masters $tie_master -left 1 -right 1
legalize

# Buffer each named clock at its pin. The SDC's buf_4 otherwise drives the whole trunk to the first buffer (0.2 pF,
# 0.9 ns slew at ss_100C_1v60).
foreach clock $clock_pin_buffers {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -net $clock -buffer_cell $clock_root_buffer -buffer_name clkbuf_pin_$clock \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts [format "cts: %s buffered at (%.1f, %.1f)" $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Split sinks, each {pin x y}, into columns by x and then rows by y within each column, of equal count or of equal
# size
proc split_sinks {sinks columns rows by} {
  set groups {}
  foreach strip [split_axis $sinks 1 $columns $by] {
    foreach group [split_axis $strip 2 $rows $by] {
      lappend groups $group
    }
  }
  return $groups
}

proc split_axis {sinks index parts by} {
  set sorted [lsort -real -index $index $sinks]
  set count [llength $sorted]
  set low [lindex $sorted 0 $index]
  set span [expr {max([lindex $sorted end $index] - $low, 1e-3)}]
  set pieces {}
  set first 0
  for {set part 1} {$part <= $parts} {incr part} {
    if {$by eq "count"} {
      set next [expr {$part * $count / $parts}]
    } else {
      set next $first
      set edge [expr {$low + $part * $span / $parts}]
      while {$next < $count && ($part == $parts || [lindex $sorted $next $index] < $edge)} {
        incr next
      }
    }
    if {$next > $first} {
      lappend pieces [lrange $sorted $first [expr {$next - 1}]]
    }
    set first $next
  }
  return $pieces
}

# Cut items, each {pin x y}, into groups of at most size items within a square of side span: halve a group at its
# median along its longer side until both hold
proc bisect_items {items size span} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] < 2 || ([llength $items] <= $size && max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_items [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect_items [lrange $sorted $half end] $size $span]]
}

# Cut sinks into leaves of at most leaf_size sinks within a square of side leaf_span: halve a group at its median
# along its longer side until both hold. Leaves cut by count into strips alone spanned up to 814 um on run route-4's
# tree, across a RAM with sinks on both sides of it, and 5,075 clock pins missed the 150 ps slew limit at
# tt_025C_1v80 on its detailed routes (run signoff-4).
proc bisect_sinks {sinks} {
  global clock_leaf_size clock_leaf_span
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $clock_leaf_size && max($width, $height) <= $clock_leaf_span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]]] [bisect_sinks [lrange $sorted $half end]]]
}

# Put a branch buffer between a region's buffer and its leaf buffers: at most size leaves within a square of side
# clock_branch_span behind each. Every region gets the level, so every sink still sees the same number of stages.
# Without it, one sparse solver region of run route-10 cut its 547 sinks into 64 leaves over 650 by 830 um, all on
# one buf_16 net (3.05 ns slew at ss_100C_1v60, run signoff-7); its sinks were the latest, and 740 of the 804 leaves
# were padded to meet them (7.10 ns latest sink at the clock-tree stage).
proc build_branches {net prefix leaves size} {
  global clock_branch_buffer clock_branch_span
  set drivers {}
  set index 0
  foreach group [bisect_items $leaves $size $clock_branch_span] {
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 2}]] / [llength $group]}]
    set buffer [insert_buffer -net $net -load_pins [lmap leaf $group {lindex $leaf 0}] \
      -buffer_cell $clock_branch_buffer -location [list $x $y] -buffer_name ${prefix}_b$index \
      -net_name ${prefix}_b$index]
    lappend drivers [list [get_pins [get_full_name $buffer]/A] $x $y]
    incr index
  }
  return $drivers
}

# Move a point that falls on a macro or its halo to the nearest side of it, so that no tree buffer is left for the
# legalizer to push across a RAM
proc clear_of_macros {x y} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $macro_halo - 2}]
    set y0 [expr {[$box yMin] / double($dbu) - $macro_halo - 2}]
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo + 2}]
    set y1 [expr {[$box yMax] / double($dbu) + $macro_halo + 2}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set core [$block getCoreArea]
    set best {}
    foreach move [lsort -real -index 0 $moves] {
      lassign $move - u v
      if {$u > [$core xMin] / double($dbu) && $u < [$core xMax] / double($dbu) \
          && $v > [$core yMin] / double($dbu) && $v < [$core yMax] / double($dbu)} {
        set best [list $u $v]
        break
      }
    }
    if {[llength $best]} {
      lassign $best x y
    }
  }
  return [list $x $y]
}

# Drive the sinks on net through the regions of each level and a last level of leaf buffers, each at the centre of
# its sinks. Every sink sees the same number of stages. A leaf takes at most leaf_size sinks within a square of
# side leaf_span. A region whose children are regions drives each child through a buffer of its own at the
# region's centre, so that no single buffer drives the wire to all four (0.75 pF and 1.1 ns of slew at
# ss_100C_1v60 on the first level of this core); a region whose children are leaves drives them through one
# buffer. Returns the inputs of the region's buffers with their places.
proc build_regions {net prefix sinks levels branch} {
  global clock_root_buffer clock_trunk_buffer clock_region_split clock_leaf_size clock_leaf_span
  global clock_region_leaves
  if {[llength $levels]} {
    set groups [split_sinks $sinks {*}[lindex $levels 0] $clock_region_split]
  } else {
    set groups [bisect_sinks $sinks]
  }
  set drivers {}
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    lassign [clear_of_macros $x $y] x y
    if {[llength $levels] > 1} {
      set children [build_regions $net ${prefix}_$index $group [lrange $levels 1 end] $branch]
      set parts {}
      foreach child $children {
        dict lappend parts [lrange $child 1 2] [lindex $child 0]
      }
      set part 0
      dict for {place pins} $parts {
        set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $clock_trunk_buffer \
          -location [list $x $y] -buffer_name ${prefix}_${index}_$part -net_name ${prefix}_${index}_$part]
        lappend drivers [list [get_pins [get_full_name $buffer]/A] $x $y]
        incr part
      }
    } else {
      if {[llength $levels]} {
        set loads [build_regions $net ${prefix}_$index $group {} $branch]
      } else {
        set loads $group
      }
      set cell [expr {[llength $levels] ? $clock_trunk_buffer : $clock_root_buffer}]

      # Split a last region with many small leaves among buffers at the centres of their leaves, each driven from
      # the level above. One sparse region of run grt-A3 drove 44 leaves from one buf_16 (0.80 pF, 1.19 ns slew
      # at ss_100C_1v60), and its sinks were the latest of clk_core.
      if {[llength $levels] && [llength $loads] > $clock_region_leaves} {
        set parts [bisect_items $loads $clock_region_leaves 1e9]
      } else {
        set parts [list $loads]
      }
      set part 0
      foreach loads $parts {
        if {[llength $parts] > 1} {
          set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
          set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
          lassign [clear_of_macros $x $y] x y
          set name ${prefix}_${index}_p$part
        } else {
          set name ${prefix}_$index
        }
        set buffer [insert_buffer -net $net -load_pins [lmap load $loads {lindex $load 0}] \
          -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name $name]
        lappend drivers [list [get_pins [get_full_name $buffer]/A] $x $y]
        incr part
      }
    }
    incr index
  }
  if {![llength $levels] && $branch > 0} {
    return [build_branches $net $prefix $drivers $branch]
  }
  return $drivers
}

# Build the gated trees of the named clocks by hand. The tree builder runs a path about as long as the width plus
# the height of the sink region to every sink, and it adds a root and a leaf buffer in front of each gate.
set regional_sinks [dict create]
foreach {clock levels} $clock_regional_trees {
  set gate [$block findInst [dict get $gate_names $clock]]
  set net [get_nets [[[$gate findITerm GCLK] getNet] getName]]
  set sinks {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  dict set regional_sinks $clock [lmap sink $sinks {lindex $sink 0}]
  set branch [expr {[dict exists $clock_branch_size $clock] ? [dict get $clock_branch_size $clock] : 0}]
  set top [build_regions $net clktree_$clock $sinks $levels $branch]
  puts "cts: $clock, [llength $sinks] gated sinks behind [llength $top] top buffers, regions $levels"

  # Drive the trunk from a buffer beside the gate. On run grt-C3 the clk_smp gate drove the wire to the centre of
  # its sinks itself (0.21 pF, 0.96 ns slew, 1.19 ns at ss_100C_1v60).
  if {$clock in $clock_gate_buffers} {
    set box [$gate getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net $net -buffer_cell $clock_root_buffer -location $place -buffer_name clkbuf_gate_$clock \
      -net_name clk_gate_$clock
    puts [format "cts: %s, gate output buffered at (%.1f, %.1f)" $clock {*}$place]
  }
}

# Build the other trees without non-default rules, which have stopped repair after the tree (ODB-0445) and global
# routing (GRT-0183) on sky130hd. The hand-built clocks are skipped from their pin onwards.
puts "cts: building trees"
set skipped {}
foreach {clock levels} $clock_regional_trees {
  lappend skipped $clock [[[[$block findInst [dict get $gate_names $clock]] findITerm CLK] getNet] getName]
}
set_cts_config -skip_nets $skipped
lassign $clock_sink_cluster cluster_size cluster_diameter
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none -repair_clock_nets

# Measure the mean late arrival of the rising edge over pins
proc mean_arrival {pins} {
  report_worst_slack -max
  set total 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Pad the early leaves of each hand-built tree with small buffers before their inputs, until every gated sink
# arrives within clock_leaf_window of the latest one. A pad leaves the slew at the sinks as it was.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func
foreach {clock levels} $clock_regional_trees {
  set step $clock_pad_delay
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    report_worst_slack -max
    set leaves [dict create]
    set latest 0.0
    foreach pin [dict get $regional_sinks $clock] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      set time [sta::time_sta_ui [$path arrival]]
      set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      if {[dict exists $leaves $leaf]} {
        lassign [dict get $leaves $leaf] early late
        dict set leaves $leaf [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
      } else {
        dict set leaves $leaf [list $time $time]
      }
      set latest [expr {max($latest, $time)}]
    }
    set floor [expr {$latest - $clock_leaf_window}]
    set padded 0
    set pads 0
    dict for {leaf range} $leaves {
      lassign $range early late
      set stages [expr {min(int(ceil(($floor - $early) / $step)), int(($latest - $late) / $step))}]
      if {$stages <= 0} continue
      set input [get_pins [$leaf getName]/A]
      set place [lrange [$leaf getLocation] 0 1]
      set place [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
      for {set index 0} {$index < $stages} {incr index} {
        set input [get_pins [get_full_name [insert_buffer -load_pins $input -buffer_cell $clock_delay_buffer \
          -location $place -buffer_name clkpad_$clock -net_name clk_pad_$clock]]/A]
      }
      incr padded
      incr pads $stages
    }
    puts [format "cts: %s, pass %d, latest sink %.3f ns, %d of %d leaves padded with %d buffers" \
      $clock $pass $latest $padded [dict size $leaves] $pads]
    if {!$padded} break
  }
}

# Delay the ungated registers of each hand-built clock to the mean arrival of its gated sinks. Each group of them
# (by squares of clock_ungated_span) gets a chain of small buffers before one buffer that drives the group. The
# chains are measured after legalization, because spreading a chain's buffers adds a few ps to each stage.
set chains {}
foreach {clock levels} $clock_regional_trees {
  set gate [$block findInst [dict get $gate_names $clock]]
  set clock_pin [get_pins [$gate getName]/CLK]
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_nets [[[$gate findITerm CLK] getNet] getName]]] {
    if {[get_property $pin direction] ne "input" || $pin eq $clock_pin} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set square [list [expr {int($x / $dbu / $clock_ungated_span)}] [expr {int($y / $dbu / $clock_ungated_span)}]]
    dict lappend groups $square [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  dict for {square group} $groups {
    set place [list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]]
    set buffer [insert_buffer -net [get_nets [[[$gate findITerm CLK] getNet] getName]] \
      -load_pins [lmap sink $group {lindex $sink 0}] -buffer_cell $clock_root_buffer -location $place \
      -buffer_name clkbuf_ungated_$clock -net_name clk_ungated_$clock]
    lappend chains [list $clock [get_pins [get_full_name $buffer]/A] [lmap sink $group {lindex $sink 0}] $place 0]
  }
}

# Feed the ungated groups from a buffer of their own beside the gate, so that their wire leaves the gate's clock
# input alone. On run grt-C3 the clk_smp pin buffer beside the gate drove 1,600 um of wire to four groups (0.37 pF),
# and the gate's clock input slew was 0.57 ns at ss_100C_1v60.
foreach {clock levels} $clock_regional_trees {
  if {$clock ni $clock_gate_buffers} continue
  set gate [$block findInst [dict get $gate_names $clock]]
  set clock_pin [get_pins [$gate getName]/CLK]
  set net [get_nets [[[$gate findITerm CLK] getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set loads [lsearch -all -inline -not -exact $loads $clock_pin]
  if {![llength $loads]} continue
  set box [$gate getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -net $net -load_pins $loads -buffer_cell $clock_root_buffer -location $place \
    -buffer_name clkbuf_feed_$clock -net_name clk_feed_$clock
  puts "cts: $clock, [llength $loads] ungated groups fed apart from the gate"
}
estimate_parasitics -placement
set targets [dict create]
foreach {clock levels} $clock_regional_trees {
  dict set targets $clock [mean_arrival [dict get $regional_sinks $clock]]
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set_placement_padding -masters $tie_master -left 1 -right 1
  legalize
  estimate_parasitics -placement
  set short 0
  set next {}
  foreach chain $chains {
    lassign $chain clock input registers place stages
    set target [dict get $targets $clock]
    set late [mean_arrival $registers]
    set added [expr {int(($target - $late) / $clock_pad_delay)}]
    puts [format "cts: %s, pass %d, %d ungated registers at (%.0f, %.0f) behind %d delay buffers, %.3f ns against %.3f ns" \
      $clock $pass [llength $registers] {*}$place $stages $late $target]
    for {set index 0} {$index < $added} {incr index} {
      set input [get_pins [get_full_name [insert_buffer -load_pins $input -buffer_cell $clock_delay_buffer \
        -location $place -buffer_name clkdly_$clock -net_name clk_delay_$clock]]/A]
    }
    incr short $added
    lappend next [list $clock $input $registers $place [expr {$stages + $added}]]
  }
  set chains $next
  if {!$short} break
}

stage_done "cts: trees"

# Repair slew and load once the gates have moved away from their enable flops. The test ports are freed for it,
# because repair leaves nets under case analysis alone and test_mode reaches every reset synchronizer.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
stage_done "cts: repair_design"

# Time against the trees, whose insertion now counts against every port budget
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
legalize
optimize_mirroring
check_placement -verbose -report_file_name build/cts/reports/check_placement.txt
write_db build/cts/5_cts.odb
stage_done "cts: legalized"

estimate_parasitics -placement
report_slack cts build/cts/reports
stage_done cts
