# Scan chain stitching

# A chain must not end on the first stage of a synchronizer, whose output would then reach a port
proc scan_sync_first_stage {name} {
  regexp {(^|/)(stage1_q(\[\d+\])?|stage_q(\[0\])?)_reg$} [string map {\\ {}} $name]
}

# Nor on a flop whose data comes from another domain, a macro or a port
proc scan_end_allowed {inst domains} {
  set name [$inst getName]
  if {[scan_sync_first_stage $name]} {
    return 0
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL" && [llength [$q_net getBTerms]]} {
    return 0
  }
  set domain [dict get $domains $name]
  foreach data {D DE} {
    if {[$inst findITerm $data] eq "NULL"} continue
    set pin [sta::find_pin [string map {\\ {}} $name]/$data]
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[$start is_top_level_port]} {
        return 0
      }
      set source [[sta::sta_to_db_pin $start] getInst]
      if {![dict exists $domains [$source getName]] || [dict get $domains [$source getName]] ne $domain} {
        return 0
      }
    }
  }
  return 1
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc scan_port_point {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clip a point to the core, 10 um inside its north and east edges so that a cell placed there fits
proc scan_inside_core {block point} {
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  list [expr {min(max([lindex $point 0], [$core xMin]), [$core xMax] - $margin)}] \
    [expr {min(max([lindex $point 1], [$core yMin]), [$core yMax] - $margin)}]
}

proc stitch_scan_chains {report_file} {
  global scan_chain_clocks scan_out_gate
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # find each scan flop's clock through buffers and gates
  set domains [dict create]
  set flops [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set clocks {}
    foreach clock [sta::pin_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1 || $clocks ni $scan_chain_clocks} {
      error "scan: [scan_name $inst] is clocked by '$clocks'"
    }
    dict set domains [$inst getName] $clocks
    lassign [$inst getLocation] x y
    dict lappend flops $clocks [list $x $y $inst]
  }
  set scan_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr scan_count
      if {![dict exists $domains [$inst getName]]} {
        error "scan: [scan_name $inst] has no clock"
      }
    }
  }
  puts "scan: $scan_count scan flops, [join [lmap {clock list} $flops {format "%s %d" $clock [llength $list]}] {, }]"

  # order each domain in a serpentine of horizontal bands
  set chains {}
  foreach clock [lsort -unique $scan_chain_clocks] {
    set members [dict get $flops $clock]
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) \
      * ([tcl::mathfunc::max {*}$ys] - $y_low + 1)}]
    set band [expr {max(1, int(sqrt(2.0 * $area / [llength $members])))}]
    set keyed {}
    foreach member $members {
      lassign $member x y inst
      set row [expr {($y - $y_low) / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # split the domain into its chains of equal length
    set indices [lsearch -all -exact $scan_chain_clocks $clock]
    set count [llength $indices]
    set start 0
    set part 0
    foreach index $indices {
      set length [expr {[llength $ordered] / $count + ($part < [llength $ordered] % $count)}]
      dict set chains $index [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
      incr part
    }
  }

  # turn each chain to its ports, then move a legal flop to its end
  set report [open $report_file w]
  set gate_master [[ord::get_db] findMaster $scan_out_gate]
  set test_mode [[$block findBTerm test_mode] getNet]
  puts $report [format "%-6s %-9s %7s %10s  %s" chain clock flops wire_um "first, last"]
  set scan_en [[$block findBTerm scan_en] getNet]
  set old_nets {}
  for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    set chain [dict get $chains $index]
    set in_point [scan_port_point $block "scan_in\[$index\]"]
    set out_point [scan_port_point $block "scan_out\[$index\]"]
    set forward [expr {[scan_distance $in_point [[lindex $chain 0] getLocation]] \
      + [scan_distance [[lindex $chain end] getLocation] $out_point]}]
    set backward [expr {[scan_distance $in_point [[lindex $chain end] getLocation]] \
      + [scan_distance [[lindex $chain 0] getLocation] $out_point]}]
    if {$backward < $forward} {
      set chain [lreverse $chain]
    }
    set last [llength $chain]
    while {[incr last -1] >= 0 && ![scan_end_allowed [lindex $chain $last] $domains]} {}
    if {$last < 0} {
      error "scan: chain $index has no flop that may end it"
    }
    if {$last < [llength $chain] - 1} {
      puts "scan: chain $index ends on [scan_name [lindex $chain $last]] in place of [scan_name [lindex $chain end]]"
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }

    # connect scan_in, the links and scan_out
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set wire [scan_distance $in_point [[lindex $chain 0] getLocation]]
    set previous $in_point
    set position 0
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      set scan_enable [$inst findITerm SCE]
      if {[$scan_data getNet] ne "NULL" || [$scan_enable getNet] ne "NULL"} {
        error "scan: [scan_name $inst] is already stitched"
      }
      $scan_data connect $net
      $scan_enable connect $scan_en
      set wire [expr {$wire + [scan_distance $previous [$inst getLocation]]}]
      set previous [$inst getLocation]
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${index}_q$position"]
        $output connect $net
      }
      incr position
    }
    # Gate scan_out with test_mode, so that the port stays low in functional mode as in the RTL. Open, the port
    # followed the chain's last flop and missed its functional output budget behind the clk_core tree.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[scan_inside_core $block $out_point]
    $gate setPlacementStatus PLACED
    set port [$block findBTerm "scan_out\[$index\]"]
    lappend old_nets [$port getNet]
    $port disconnect
    $port connect $gated
    set wire [expr {($wire + [scan_distance $previous $out_point]) / double($dbu)}]

    set clock [lindex $scan_chain_clocks $index]
    set ends "[scan_name [lindex $chain 0]], [scan_name [lindex $chain end]]"
    puts $report [format "%-6d %-9s %7d %10.0f  %s" $index $clock [llength $chain] $wire $ends]
    puts [format "scan: chain %d on %s, %d flops, %.0f um, ends on %s" $index $clock [llength $chain] $wire \
      [scan_name [lindex $chain end]]]
  }
  close $report

  # remove the ties that held scan_out low
  foreach net [lsort -unique $old_nets] {
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set ties [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach tie $ties {
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          incr used
        }
      }
      if {!$used} {
        puts "scan: removed tie [scan_name $tie]"
        odb::dbInst_destroy $tie
      }
    }
  }
}
