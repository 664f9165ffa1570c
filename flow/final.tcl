source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

load_corner_stage droute
# a level may have the repairs close every end within reach, where they would stop at
# the worst one (the top, whose cluster inputs miss until the final stage sets the
# partitions' clock levels)
if {[info exists repair_close_reachable] && $repair_close_reachable} {
  set_opt_config -close_reachable 1
}
read_extracted_parasitics droute
report_extracted_timing droute

# rounds of repair on extracted wires: setup, then hold with its margin, the changed
# nets routed again and extracted anew. the setup margin covers what the hold cells and
# the new routes take back (0.5 ps missed on the engine without it)
lassign [split $signal_layers -] bottom_layer top_layer
price_period_over_area $final_area_per_period
set route_options [list -output_drc $report_dir/final.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1]
if {$final_repair eq "routed"} {
  # laypnr's own routed repair: each round repairs slew and timing on extracted wires,
  # routes and extracts again, and is taken back if it lost; late long nets first go
  # again on faster layers, and a narrow miss at the end moves the clocks of late
  # registers. the slew margin covers sign-off's extraction, which reads the longest
  # nets' slews up to a fifth above the flow's.
  repair_routed_timing -rounds $final_repair_rounds -all_gains -setup_margin $final_setup_margin \
    -hold_margin $hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -design_args [list -slew_margin $final_slew_margin] -route_args $route_options
  mend_routing_markers $route_options
  read_extracted_parasitics final_routed
  report_extracted_timing final_routed
} else {
  for {set round 1} {$round <= $final_repair_rounds} {incr round} {
    global_route -start_incremental
    # a level may take out surplus hold buffers and set its clock levels on the
    # extracted wires first
    if {$round == 1 && [info exists final_surplus_hold_margin]} {
      remove_surplus_hold_buffers $final_surplus_hold_margin $final_setup_margin
    }
    if {$round == 1 && [llength [info procs balance_level_clocks]]} {
      balance_level_clocks
    }
    repair_design
    repair_timing -setup -setup_margin $final_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route {*}$route_options
    mend_routing_markers $route_options
    read_extracted_parasitics final_round$round
    report_extracted_timing final_round$round
  }
}

# the round's hold repair, timed before the changed nets had wires, can put hold
# buffers back on paths that miss setup; on the extracted wires they come out again,
# on every path within the final setup margin
if {[info exists final_surplus_hold_margin]} {
  global_route -start_incremental
  remove_surplus_hold_buffers $final_surplus_hold_margin $final_setup_margin
  global_route -end_incremental
  detailed_route {*}$route_options
  mend_routing_markers $route_options
  read_extracted_parasitics final_surplus
  report_extracted_timing final_surplus
}

# the last hold misses by ECO: a level that sets final_hold_pad_margin (ps) pads every
# register input under that hold slack at the fast corner, and the new cells are routed
if {[info exists final_hold_pad_margin]} {
  global_route -start_incremental
  set padded [pad_hold_endpoints $final_hold_pad_margin $final_hold_pad_cell $final_hold_pad_limit \
    $final_hold_pad_setup_reserve]
  detailed_placement
  check_placement
  global_route -end_incremental
  puts "hold pads: $padded"
  if {$padded > 0} {
    detailed_route {*}$route_options
    mend_routing_markers $route_options
    read_extracted_parasitics final_padded
    report_extracted_timing final_padded
  }
}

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
