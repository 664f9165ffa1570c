source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

load_corner_stage cts
# a level may have the repairs close every end within reach, where they would stop at
# the worst one (the top, whose cluster inputs miss until the final stage sets the
# partitions' clock levels)
if {[info exists repair_close_reachable] && $repair_close_reachable} {
  set_opt_config -close_reachable 1
}

foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $report_dir/groute.congestion.rpt
estimate_parasitics -global_routing
read_tree_constraints
report_corner_timing groute_built

# repair on the global routes, then route again what the repair touched
global_route -start_incremental
repair_design
repair_held_port_slews
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_repaired.congestion.rpt
estimate_parasitics -global_routing

report_corner_timing groute
report_path_causes $report_dir/groute.failing.tsv
report_area_summary groute
save_stage groute
