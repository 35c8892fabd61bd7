# Common set-up for the OpenROAD stages

source flow/config.tcl
set_thread_count $env(THREADS)

# Liberty for every corner; the SRAMs have a typical view only, derated in the SDC
proc read_libraries {} {
  global corners cell_lib_dir sram_masters
  set names {}
  foreach {corner rules role} $corners {
    lappend names $corner
  }
  define_corners {*}$names
  foreach corner $names {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
      read_liberty -corner $corner build/views/$master.lib
    }
  }
}

# Take wire RC for each corner from the kit's extraction rules: resistance at minimum width, and capacitance
# to ground plus two neighbours at twice the minimum spacing, which is what a placed net sees on average
proc set_corner_rc {} {
  global corners rc_rules_dir
  set tech [ord::get_db_tech]
  foreach {corner rules role} $corners {
    set in [open $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre]
    set text [read $in]
    close $in
    foreach {index layer} {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5} {
      regexp "Metal $index RESOVER 0\nDIST count \\d+ width \\S+\n(\\S+) (\\S+) (\\S+) (\\S+)" $text -> - - - resistance
      regexp "Metal $index OVER 0\nDIST count \\d+ width \\S+\n\[^\n\]+\n(\\S+) (\\S+) (\\S+)" $text -> - coupling ground
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {2 * $coupling + $ground}]
    }
    foreach via {mcon via via2 via3 via4} {
      set_layer_rc -corner $corner -via $via -resistance [expr {[[$tech findLayer $via] getResistance] / 1000.0}]
    }
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
  puts "rc: layer RC from rules.openrcx.sky130A.{max,nom,min}.calibre"
}

# Read an SDC and fail on any name that matches nothing
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints: $sdc: $message"
  }
  puts "constraints: read $sdc"
}

# Find a RAM's macro by its wrapper's name; u_snap0 may also stand as g_snap[0].u_snap from a generate loop
proc find_macro {block name} {
  set paths [list $name/u_macro]
  if {[regexp {^u_(\D+)(\d+)$} $name -> base index]} {
    lappend paths "g_$base\\\[$index\\\].u_$base/u_macro"
  }
  foreach path $paths {
    set inst [$block findInst $path]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no macro [join $paths { or }]"
}

# Open a stage database with its libraries and constraints
proc open_stage {odb} {
  global sdc_func
  read_libraries
  read_db $odb
  set_corner_rc
  set ::clock_tree_built 0
  read_constraints $sdc_func
}

# Time a stage in the log
proc stage_done {stage} {
  puts "$stage: done in [expr {([clock milliseconds] - $::stage_start) / 1000}] s"
}
set stage_start [clock milliseconds]

# Move every movable cell whose centre lies on a placement blockage to the nearest point of the logic rectangle,
# east of the snapshot column and south of the north RAMs. Global placement and repair leave tie cells, pin drivers
# and buffers over the blocked channels, and the legalizer, which moves a cell at most max_displacement, then stops
# (DPL-0036 in run grt-A's placement).
proc pull_into_logic {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set core [$block getCoreArea]
  set left [$core xMin]
  set top [$core yMax]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach box $macros {
    if {[$box xMin] - [$core xMin] < $halo * 4} {
      set left [expr {max($left, [$box xMax] + $halo)}]
    }
  }
  foreach box $macros {
    if {[$core yMax] - [$box yMax] < $halo * 8 && [$box xMin] >= $left} {
      set top [expr {min($top, [$box yMin] - $halo)}]
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [$blockage getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y

    # into the core, then off any macro and its halo to the nearest side
    set nx [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set ny [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    foreach box $macros {
      set cx [expr {$nx + $width / 2}]
      set cy [expr {$ny + $height / 2}]
      set x0 [expr {[$box xMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
      set sides [lsort -integer -index 0 [list [list [expr {$cx - $x0}] [expr {$x0 - $width}] $ny] \
        [list [expr {$x1 - $cx}] $x1 $ny] [list [expr {$cy - $y0}] $nx [expr {$y0 - $height}]] \
        [list [expr {$y1 - $cy}] $nx $y1]]]
      foreach side $sides {
        lassign $side - sx sy
        if {$sx >= [$core xMin] && $sx + $width <= [$core xMax] && $sy >= [$core yMin] && $sy + $height <= [$core yMax]} {
          set nx $sx
          set ny $sy
          break
        }
      }
    }

    # off the blocked channels into the logic rectangle
    set cx [expr {$nx + $width / 2}]
    set cy [expr {$ny + $height / 2}]
    foreach box $blocked {
      if {$cx < [$box xMin] || $cx > [$box xMax] || $cy < [$box yMin] || $cy > [$box yMax]} continue
      set nx [expr {min(max($nx, $left), [$core xMax] - $width)}]
      set ny [expr {min(max($ny, [$core yMin]), $top - $height)}]
      break
    }
    if {$nx != $x || $ny != $y} {
      $inst setLocation $nx $ny
      incr moved
    }
  }
  puts "legalize: $moved cells moved into the core, off the macros and off the blocked channels"
}

# Legalize with the cells on blocked channels moved into the logic first
proc legalize {} {
  global max_displacement
  pull_into_logic
  detailed_placement -max_displacement $max_displacement
}
