source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

load_corner_stage groute

# detailed routes on the global routes' guides, within the level's signal layers
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -output_drc $report_dir/droute.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1]
detailed_route {*}$route_options
mend_routing_markers $route_options

report_area_summary droute
save_stage droute
