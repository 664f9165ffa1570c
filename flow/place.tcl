source [file join [file dirname [info script]] setup.tcl]

load_stage pdn

# placement for the scan order
global_placement -density $place_density -random_seed 1
source $flow_dir/scan_stitch.tcl

# nets that a level keeps from repair, once the scan chains are stitched
if {[llength [info procs protect_level_nets]]} {
  protect_level_nets
}

# port buffers
buffer_ports -buffer_cell $port_buffer
# a level may place some output ports' buffers as a stronger cell, which the repairs
# then keep: left to them, route 16's trial had the top's cluster output buffers back
# on BUFx2 by the end of placement, and the engine's on low-leakage BUFx2, whose
# 130 ps edge at the engine pin cost the top's path about 60 ps
if {[info exists port_output_buffers]} {
  set block [ord::get_db_block]
  foreach {pattern cell} $port_output_buffers {
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach port [get_ports -filter "direction == output" $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        [$driver getInst] swapMaster $master
        set_dont_touch [get_cells [[$driver getInst] getName]]
        incr count
      }
    }
    if {$count == 0} {
      error "port_output_buffers: no buffered output port matches $pattern"
    }
    puts "port buffers: $count outputs $pattern on $cell"
  }
}

# timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed 1 {*}$place_options
estimate_parasitics -placement
report_worst_slack -max -digits 1

# electrical repair and legal rows
repair_design
detailed_placement
estimate_parasitics -placement
report_timing_summary place_design

# setup repair on placement wires
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_timing_summary place
report_path_causes $report_dir/place.failing.tsv
report_area_summary place
save_stage place

# congestion estimate
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place.congestion.rpt
