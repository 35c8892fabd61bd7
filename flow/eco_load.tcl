# Routed ECO, fourth step: the edited database (build/eco/edit.odb, which keeps the design's hierarchy) with the
# wiring that the ECO's route gave the nets in build/eco/route_list.txt. The wiring is copied step by step from
# build/eco/wires.txt (flow/eco_hold.py wires) with the wire encoder, in the order in which the DEF gives it, which
# makes the same wires as reading that DEF. A design read from DEF instead is flat, and the SPEF that extraction
# writes for it names nets and pins that its timing graph does not find, so that part of the design is timed
# without parasitics (run record Route 8).

source flow/clocked.tcl

# The net of a DEF name, whose brackets the DEF escapes
proc find_def_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Give each net of PATH the wiring that its steps describe
proc encode_wires {block path} {
  set tech [[$block getDataBase] getTech]
  set f [open $path]
  set encoder [odb::new_dbWireEncoder]
  set nets 0
  set line_number 0
  set net NULL
  while {[gets $f line] >= 0} {
    incr line_number
    if {[string match "#*" $line]} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      net {
        set net [find_def_net $block [lindex $words 1]]
        if {$net eq "NULL"} {
          error "encode_wires: $path line $line_number: no net [lindex $words 1]"
        }
        if {[$net getWire] ne "NULL"} {
          error "encode_wires: $path line $line_number: net [lindex $words 1] is wired already"
        }
        $encoder begin [odb::dbWire_create $net]
      }
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {$layer eq "NULL"} {
          error "encode_wires: $path line $line_number: no layer [lindex $words 1]"
        }
        $encoder newPath $layer ROUTED
      }
      P {
        if {[llength $words] == 4} {
          $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]
        } else {
          $encoder addPoint [lindex $words 1] [lindex $words 2]
        }
      }
      V {
        set via [$tech findVia [lindex $words 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia [lindex $words 1]]
          if {$via eq "NULL"} {
            error "encode_wires: $path line $line_number: no via [lindex $words 1]"
          }
          $encoder addVia $via
        }
      }
      R {
        $encoder addRect {*}[lrange $words 1 4]
      }
      end {
        $encoder end
        incr nets
        set net NULL
      }
      default {
        error "encode_wires: $path line $line_number: unparsed: $line"
      }
    }
  }
  close $f
  if {$net ne "NULL"} {
    error "encode_wires: $path ends inside net [$net getName]"
  }
  return $nets
}

keep_corners [list $setup_corner $hold_corner]
read_libraries
read_db build/eco/edit.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every net in the route list loses the wiring that it has here: the ECO took it off the nets that it changed, and
# flow/eco_hold.py listed others whose metal lay on a changed cell
set f [open build/eco/route_list.txt]
set cleared 0
set listed 0
while {[gets $f name] >= 0} {
  if {$name eq ""} continue
  incr listed
  set net [find_def_net $block $name]
  if {$net eq "NULL"} {
    error "eco_load: no net $name of build/eco/route_list.txt"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $f
puts "eco_load: $listed nets to take the new wiring, $cleared of them wired before"
puts "eco_load: [encode_wires $block build/eco/wires.txt] nets given their new wiring"
stage_done "eco_load: wiring"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco_load: $unrouted nets with two or more pins and no wiring"
puts "eco_load: [check_antennas -report_file build/eco/reports/antenna_loaded.txt] antenna nets"
write_db build/eco/loaded.odb
stage_done eco_load
