# Run-time SRAM views

source flow/config.tcl

set sram_root $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir build/views

# Cut rectangles out of a box, giving the rest as rectangles on the grid of every edge
proc box_minus {box holes} {
  lassign $box left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $left && $x < $right} {lappend xs $x}
    }
    foreach y [list $y0 $y1] {
      if {$y > $bottom && $y < $top} {lappend ys $y}
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set rects {}
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y0 [lindex $ys $row]
    set y1 [lindex $ys [expr {$row + 1}]]
    set start {}
    for {set column 0} {$column < [llength $xs]} {incr column} {
      set free 0
      if {$column < [llength $xs] - 1} {
        set x0 [lindex $xs $column]
        set x1 [lindex $xs [expr {$column + 1}]]
        set free 1
        foreach hole $holes {
          lassign $hole h0 k0 h1 k1
          if {$h0 <= $x0 && $h1 >= $x1 && $k0 <= $y0 && $k1 >= $y1} {
            set free 0
            break
          }
        }
      }
      if {$free && $start eq ""} {
        set start [lindex $xs $column]
      } elseif {!$free && $start ne ""} {
        lappend rects [list $start $y0 [lindex $xs $column] $y1]
        set start {}
      }
    }
  }
  return $rects
}

foreach master $sram_masters {
  # Drop the 0.04 ns input slew limit, which no cell meets; the SDC sets its own
  set in [open $sram_root/lib/${master}_TT_1p8V_25C.lib]
  set out [open build/views/$master.lib w]
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  puts "views: $master.lib without $dropped pin slew limits"

  # read the pin and obstruction shapes of the LEF
  set in [open $sram_root/lef/$master.lef]
  set lines [split [read $in] \n]
  close $in
  set owner {}
  set layer {}
  set supply_shapes [dict create]
  set signal_shapes {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> owner]} continue
    if {[regexp {^\s*OBS\s*$} $line]} {
      set owner OBS
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)} $line -> x0 y0 x1 y1]} {
      if {$owner in $sram_supply_pins} {
        dict lappend supply_shapes $layer [list $x0 $y0 $x1 $y1]
      } elseif {$owner ne "OBS"} {
        lappend signal_shapes [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }

  # Close the gaps between the supply rings and the obstructions on met3 and met4. The LEF leaves 0.6 um slots
  # there, and the router ran signal wires through the slot at a corner of u_wgt, where they shorted with the ring
  # and with each other: 3,207 of the 10,345 markers of run route-2. Everything but the supply shapes and an edge
  # band that holds the signal pins becomes an obstruction.
  set fill_shapes [dict create]
  foreach layer $sram_fill_layers {
    set box [list $sram_pin_band $sram_pin_band [expr {$width - $sram_pin_band}] [expr {$height - $sram_pin_band}]]
    set holes [expr {[dict exists $supply_shapes $layer] ? [dict get $supply_shapes $layer] : {}}]
    dict set fill_shapes $layer [box_minus $box $holes]
    foreach shape $signal_shapes {
      lassign $shape pin_layer x0 y0 x1 y1
      if {$pin_layer ne $layer} continue
      foreach rect [dict get $fill_shapes $layer] {
        lassign $rect a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          error "views: $master signal pin on $layer at $x0 $y0 lies inside the added obstruction"
        }
      }
    }
  }

  # Write the LEF with a gate area on each input pin, so that the router protects the nets into the macro
  set out [open build/views/$master.lef w]
  set marked 0
  set added 0
  foreach line $lines {
    puts $out $line
    if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
      puts $out "      ANTENNAGATEAREA 0.06 ;"
      incr marked
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      foreach layer $sram_fill_layers {
        puts $out "   LAYER  $layer ;"
        foreach rect [dict get $fill_shapes $layer] {
          puts $out "      RECT  [join [lmap value $rect {format %.3f $value}] { }] ;"
          incr added
        }
      }
    }
  }
  close $out
  puts "views: $master.lef with $marked input gate areas and $added obstruction rectangles over the supply slots"
}
