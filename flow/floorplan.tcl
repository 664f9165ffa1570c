source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list {*}$core_margin [expr {$die_width - [lindex $core_margin 0]}] \
    [expr {$die_height - [lindex $core_margin 1]}]]

# routing tracks
# the kit's tracks, but with M5 on the offset of M3 and M6 on that of M4. with the
# kit's offsets no mirrored partition can have pins of two vertical (or two
# horizontal) layers on one edge all on the top's tracks, and every layer is
# on-grid only.
source $platform_dir/openRoad/make_tracks.tcl
set tech [[ord::get_db] getTech]
foreach {layer x_offset x_pitch y_offset y_pitch} {M5 0.009 0.048 0.009 0.048 M6 0.012 0.048 0.012 0.064} {
  odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers

# macros and regions
place_level_macros
place_level_regions

# taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]
add_level_blockages

# pins
place_level_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_tracks -min_distance_in_tracks -corner_avoidance 2 \
  -write_pin_placement $layout_dir/pins.tcl

# scan flops
source $flow_dir/scan_swap.tcl

report_area_summary floorplan
save_stage floorplan
