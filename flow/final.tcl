source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

load_corner_stage droute
read_extracted_parasitics droute
report_corner_timing droute

# one round of repair on extracted wires: setup, then hold with its margin, and the
# changed nets routed again. the setup margin covers what the hold cells and the new
# routes take back (0.5 ps missed on the engine without it)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $final_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/final.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
mend_routing_markers

# fillers, decaps first, and their supplies
filler_placement $filler_cells
global_connect
check_placement
check_routed_wiring

read_extracted_parasitics final
report_corner_timing final
report_path_causes $report_dir/final.failing.tsv
report_area_summary final
save_stage final
write_verilog $layout_dir/final.v
write_level_gds $layout_dir/final.gds
