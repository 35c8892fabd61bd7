# Placement

source flow/common.tcl

# Load the setup corner alone: with all three corners loaded repair_design recomputed delays for every corner
# after each buffer and had not finished a 100,000-net design in 30 minutes, against about two minutes alone.
# Hold is judged after the clock tree.
set slow_index [lsearch -exact $corners $setup_corner]
set corners [lrange $corners $slow_index [expr {$slow_index + 2}]]
open_stage build/pdn/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/place/reports
set_dont_use $dont_use

# Pad tie cells, because conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_master -left 1 -right 1

# Spread the solver, whose crossbars held almost all of the global-route overflow. One site a side and
# routability-driven placement took the overflow from 47,000 to 10,300 at the same layer adjustments; two sites
# or a density of 0.4 changed little on their own.
foreach unit $padded_units {
  set_placement_padding -instances [get_cells $unit/*] -left $unit_padding_sites -right $unit_padding_sites
}

# Thin the placement where global routing overflowed most: south and east of the south-east corner of u_wgt, where
# two fifths of the overflow was wire over the RAM between solver cells on either side of the corner, and the
# south-east of the solver. The blockages are soft, so legalization and repair buffers may use every site.
foreach {x0 y0 x1 y1 density} $place_partial_blockages {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity $density
  puts "place: partial blockage $x0 $y0 $x1 $y1 at $density%"
}

# Keep the solver east of u_wgt and the covariance under the RAM rows, where run route-1 put them. Without the
# regions the synthesis of run rtl-1 moved the covariance into the RAM channel and spread the solver along the
# whole south edge, and global route overflowed by 40,000.
# Each box is clipped to the core and snapped to whole sites and rows, since the detailed placer crashed on a
# region that reached outside the core.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
foreach {unit x0 y0 x1 y1} $unit_regions {
  set box {}
  foreach {value edge step} [list $x0 [$core xMin] $site_width $y0 [$core yMin] $row_height \
      $x1 [$core xMin] $site_width $y1 [$core yMin] $row_height] {
    lappend box [expr {$edge + int(round(($value * $dbu - $edge) / double($step))) * $step}]
  }
  lassign $box left bottom right top
  set left [expr {max($left, [$core xMin])}]
  set bottom [expr {max($bottom, [$core yMin])}]
  set right [expr {min($right, [$core xMax])}]
  set top [expr {min($top, [$core yMax])}]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$unit/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "place: region $unit $x0 $y0 $x1 $y1 with $members cells"
}

# global placement
puts "place: global placement at density $place_density"
set gpl_args [list -density $place_density -pad_left 0 -pad_right 0]
# Weigh nets by slack from a virtual repair, whose buffers are not kept; each reweighting costs one repair of the
# whole design
if {$place_timing_driven} {
  lappend gpl_args -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow $place_timing_overflows
}
if {$place_routability_driven} {
  lappend gpl_args -routability_driven -routability_target_rc_metric $place_routability_target
}
global_placement {*}$gpl_args
stage_done "place: global placement"

# Let the regions go once global placement has used them. The detailed placer keeps every other cell out of a
# region, and 669 cells that global placement had left inside, repair buffers among them, failed to legalize
# (DPL-0036).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# stitch the scan chains by location
source flow/scan_stitch.tcl
stitch_scan_chains build/place/reports/scan_chains.txt
stage_done "place: scan chains"

# Tie the new scan-out gates to the supplies, since the globally placed database is checked and used before the
# next global_connect
global_connect

# Save the globally placed design with its chains, where CI stops
write_db build/place/4_gpl.odb
if {[info exists env(PLACE_STOP)] && $env(PLACE_STOP) eq "gpl"} {
  stage_done place
  exit
}

# Drive the largest nets through buffer trees by location. repair_design buffered the 20,514 SCE pins of scan_en
# one buffer at a time and re-estimated the whole net after each, which took 37 minutes of the stage, and it
# drove the 1,419 loads of sample_valid through a chain of 14 buffers.
source flow/fanout_tree.tcl
foreach {net leaf branch buffer} $fanout_trees {
  build_fanout_tree $net $leaf $branch $buffer
}
stage_done "place: fanout trees"

# Put a buffer between every port but the clocks and its logic, with the test ports free, since buffer_ports skips an
# input under case analysis. Sign-off found 149 ports wired straight to logic.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
stage_done "place: port buffers"

# Repair slew, capacitance and fanout with the test ports free. repair_design skips a net under case analysis, which
# left scan_en on 19,354 SCE pins at a 484 ns slew. Repair to 10% inside the limits, since setup repair and
# legalization move cells afterwards and left 32 SCE pins of one scan_en leaf at 1.502 ns against 1.5 ns.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect
stage_done "place: repair_design"

# Size and buffer the setup paths at the slow corner. Without it, weak drivers on long nets left clk_core at
# -7.40 ns; one pass took it to -0.66 ns in two minutes.
repair_timing -setup -skip_last_gasp
global_connect
stage_done "place: repair_timing"

# legalize
legalize
optimize_mirroring
check_placement -verbose -report_file_name build/place/reports/check_placement.txt
write_db build/place/4_place.odb
stage_done "place: detailed placement"

# timing at the slow corner, hold at the fast one
estimate_parasitics -placement
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set failing_units [dict create]
set summary [open build/place/reports/slack.txt w]
puts $summary [format "%-12s %10s %10s %10s %10s" group setup_wns setup_tns failing hold_wns]
foreach group [concat $clocks asynchronous {{path delay}}] {
  set file [string map {{ } _} $group]
  report_checks -path_delay max -scenes $setup_corner -path_group [list $group] -group_path_count 5 \
    -fields {fanout capacitance slew} -digits 3 > build/place/reports/setup_$file.txt
  set setup_wns {}
  foreach path [find_timing_paths -path_delay max -scenes $setup_corner -path_group [list $group] -group_path_count 1] {
    set setup_wns [sta::time_sta_ui [$path slack]]
  }
  set setup_tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -scenes $setup_corner -path_group [list $group] \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set setup_tns [expr {$setup_tns + [sta::time_sta_ui [$path slack]]}]
    incr failing
    set unit [lindex [split [get_full_name [$path pin]] /] 0]
    dict incr failing_units $unit
  }
  set hold_wns {}
  if {[lsearch -exact $corners $hold_corner] >= 0} {
    foreach path [find_timing_paths -path_delay min -scenes $hold_corner -path_group [list $group] -group_path_count 1] {
      set hold_wns [sta::time_sta_ui [$path slack]]
    }
  }
  set line [format "%-12s %10s %10.3f %10d %10s" $file \
    [expr {$setup_wns eq "" ? "-" : [format %.3f $setup_wns]}] $setup_tns $failing \
    [expr {$hold_wns eq "" ? "-" : [format %.3f $hold_wns]}]]
  puts $summary $line
  puts "place: $line"
}
close $summary
set units [open build/place/reports/failing_by_unit.txt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $failing_units] {
  puts $units [format "%-24s %8d" $unit $count]
}
close $units
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -format end > build/place/reports/setup_endpoints.txt
report_design_area

stage_done place
