# Hand-off check, database side

source flow/clocked.tcl
set check_dir $env(CHECK_DIR)
file mkdir $check_dir

# die outline and ports, without HANDOFF_CORNER
if {![info exists env(HANDOFF_CORNER)]} {
  read_db $env(HANDOFF_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set out [open $check_dir/layout.txt w]
  puts $out "dbu [$block getDbUnitsPerMicron]"
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $out "port $name [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  puts $out end
  close $out
  puts "check-handoff: wrote $check_dir/layout.txt with [llength [$block getBTerms]] ports"
  exit
}

# load the corner as flow/handoff.tcl did for its model
set corner $env(HANDOFF_CORNER)
keep_corners [list $corner]
read_libraries
read_db $env(HANDOFF_DB)
read_spef -corner $corner $env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints $env(HANDOFF_MODEL_SDC)
set_input_transition 0 [all_inputs]

# Drop the derates, port delays, port loads and clock latencies, because write_timing_model sets them aside while
# it builds the model
unset_timing_derate
set_load 0 [all_inputs]
set_load 0 [all_outputs]
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {{} -clock_fall} {
    unset_input_delay -clock $name {*}$edge [all_inputs]
    unset_output_delay -clock $name {*}$edge [all_outputs]
  }
  unset_clock_latency $clock
  unset_clock_latency -source $clock
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source] $name
  }
}

# figures in seconds and farads
set out [open $check_dir/timing_$corner.txt w]
puts $out "corner $corner"
puts $out "time_unit [sta::unit_scale time]"
foreach bterm [[ord::get_db_block] getBTerms] {
  puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
foreach {port name} $clock_ports {
  puts $out "clock $name $port"
}

# Launch every data input at time 0 from a clock of its own. The model launches them from the SDC's default
# arrival clock, which the report commands leave unconstrained at a register. Neither clock matches a clock in an
# exception, and the margins do not depend on how the clocks relate, so that warning is suppressed.
create_clock -name model_input -period 1000
suppress_message STA 1010
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock model_input $data_inputs

# own load of each port
set scene [sta::cmd_scene]
foreach port [concat [all_inputs] [all_outputs]] {
  set net [[[sta::get_port_pin $port] term] net]
  if {$net ne "NULL"} {
    puts $out "capacitance [get_full_name $port] [$net capacitance $scene max]"
  }
}

# worst margins and delays from each input
set started [clock milliseconds]
foreach port $data_inputs {
  set name [get_full_name $port]
  set outputs {}
  foreach rf {rise fall} {
    set margins {}
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -unconstrained -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set pin [$end pin]
      if {[$end is_unconstrained]} {
        if {[$pin is_top_level_port]} {
          dict set outputs [get_full_name $pin] $pin
        }
        continue
      }
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} continue
      set start [[lindex [get_property $end points] 0] arrival]
      set data [expr {[[$end path] arrival] - $start}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set margin [expr {$data - $latency + [$end margin]}]
        set check setup
      } else {
        set margin [expr {$latency - $data + [$end margin]}]
        set check hold
      }
      set clock_edge [expr {[sta::ClockEdge_transition $edge] eq "^" ? "rise" : "fall"}]
      set key [list [get_name [sta::ClockEdge_clock $edge]] $clock_edge $check]
      if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
        dict set margins $key $margin
      }
    }
    dict for {key margin} $margins {
      puts $out "check $name [join $key] $rf $margin"
    }
  }

  # latest arrival at the outputs it reaches
  dict for {output pin} $outputs {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -from $port -${rf}_to $pin -path_delay max -unconstrained \
          -group_path_count 1 -endpoint_path_count 1] {
        set start [[lindex [get_property $end points] 0] arrival]
        puts $out "combinational $name $output $rf [expr {[$end data_arrival_time] - $start}]"
      }
    }
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000}]
puts "check-handoff: $corner: [llength $data_inputs] inputs timed in $seconds s"

# clock to output, less the edge's time
foreach {port name} $clock_ports {
  set clock [get_clocks $name]
  lassign [sta::Clock_waveform $clock] rise_time fall_time
  foreach {edge time} [list rise $rise_time fall $fall_time] {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${edge}_from $clock -${rf}_to [all_outputs] -path_delay max -unconstrained \
          -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out "output [get_full_name [$end pin]] $name $edge $rf [expr {[$end data_arrival_time] - $time}]"
      }
    }
  }
}
puts $out end
close $out

# insertion of each clock
report_clock_latency -digits 6 > $check_dir/latency_$corner.txt
puts "check-handoff: wrote $check_dir/timing_$corner.txt and $check_dir/latency_$corner.txt"
