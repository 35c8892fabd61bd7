# Set-up for the stages after the clock tree

source flow/common.tcl

# Keep the named corners alone
proc keep_corners {names} {
  global corners
  set kept {}
  foreach {corner rules role} $corners {
    if {$corner in $names} {
      lappend kept $corner $rules $role
    }
  }
  if {[llength $kept] != 3 * [llength $names]} {
    error "corners: [join $names {, }] not all among [join $corners { }]"
  }
  set corners $kept
}

# Open a database with built trees. Parasitics come first, because the SDC picks each port's reference register
# from the propagated arrivals as it reads.
proc open_clocked {odb} {
  global sdc_func
  read_libraries
  read_db $odb
  set_corner_rc
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $sdc_func
}

# Extract each loaded corner with the kit's rules, write its SPEF and read it back for that corner
proc extract_corners {spef_dir} {
  global corners rc_rules_dir
  file mkdir $spef_dir
  foreach {corner rules role} $corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef_dir/$corner.spef
    puts "extract: $corner from rules.openrcx.sky130A.$rules.calibre"
  }
  foreach {corner rules role} $corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# Setup at the slow corner and hold at the fast one, for each clock and for the recovery and crossing groups
proc report_slack {stage reports} {
  global setup_corner hold_corner corners
  file mkdir $reports
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set names {}
  foreach {corner rules role} $corners {
    lappend names $corner
  }
  set summary [open $reports/slack.txt w]
  set header [format "%-12s %10s %10s %8s %10s %10s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
  puts $summary $header
  puts "$stage: $header"
  foreach group [concat $clocks asynchronous {{path delay}}] {
    set file [string map {{ } _} $group]
    set line [format "%-12s" $file]
    foreach {side corner} [list max $setup_corner min $hold_corner] {
      if {$corner ni $names} {
        append line [format " %10s %10s %8s" - - -]
        continue
      }
      report_checks -path_delay $side -scenes $corner -path_group [list $group] -group_path_count 5 \
        -fields {fanout capacitance slew} -digits 3 > $reports/${side}_$file.txt
      set worst {}
      foreach path [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] -group_path_count 1] {
        set worst [sta::time_sta_ui [$path slack]]
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        incr failing
      }
      if {$worst ne ""} {
        set worst [format %.3f $worst]
      } else {
        set worst -
      }
      append line [format " %10s %10.3f %8d" $worst $total $failing]
    }
    puts $summary $line
    puts "$stage: $line"
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  report_design_area
}
