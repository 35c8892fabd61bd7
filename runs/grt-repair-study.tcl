# Study: the route stage's repair on the final global routes, alone, on a global-route database
# Run from the repository root after make grt: THREADS=7 STUDY_DIR=DIR openroad -no_init -exit runs/grt-repair-study.tcl
source flow/clocked.tcl
set study $env(STUDY_DIR)
file mkdir $study

keep_corners [list $setup_corner $hold_corner]
open_clocked build/route/6_grt.odb
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route the saved placement again, as the stage's last route did
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
estimate_parasitics -global_routing
report_slack study-before $study/before
stage_done "study: routes restored"

# repair on these routes and reroute only the nets that change
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
stage_done "study: repair_design"
repair_timing -setup -repair_tns $setup_repair_tns -skip_last_gasp
stage_done "study: repair_timing"
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_master -left 1 -right 1
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $study/congestion.rpt
stage_done "study: incremental route"

# time on the new routes
estimate_parasitics -global_routing
report_slack study-after $study/after
write_db $study/6_grt_round2.odb
stage_done "study: saved"
