set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
set sram_lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib
set macro_libs [dict create SS $sram_lib TT $sram_lib FF $sram_lib]
set signal_layers M2-M6

# floorplan
# the band holds about 16,500 um2 of cells once the 30,500 flops are scan flops,
# and 7,490 um2 of SRAM. the engine ports and the west and east entries meet the
# middle of the long edges, and the north and south ports enter the ends.
source [file join $flow_dir die_plan.tcl]
set die_width $router_width
set die_height $router_height
set core_margin {1.08 1.08}
set tap_distance 25
set macro_row_halo {1.08 1.08}

# input buffer SRAMs
# all SRAMs stand at the two ends of the band, under a strip of rows for the port
# registers, so that the crossbar, the allocators and the engine inputs have the
# whole middle. the west and east stacks along the long edges cut the middle to 140
# um, where the crossbar left every routing layer over capacity. each end holds two
# rows of eight columns: a pair of the west port, two pairs of the north (or south)
# port and a pair of the east port, the west and east ports with half their SRAMs at
# each end (with the west and east pairs inwards, the north and south read data
# overflowed more). the two columns of a pair turn their M4 pin edges towards the
# gap between them, and the gaps between the pairs carry the wires of the upper row
# past the lower one.
set sram_width 8.36
set sram_height 28.0
set sram_pair_gap 10.8
set sram_end_band 12.15
set sram_row_gap 1.08

proc place_sram_column {names x y_top orientation} {
  global sram_height sram_row_gap
  set y [expr {$y_top - $sram_height}]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y - $sram_height - $sram_row_gap}]
  }
}

# columns: eight lists of two SRAMs, upper row first
proc place_sram_end {columns y_top} {
  global die_width core_margin sram_width sram_pair_gap
  set pair_width [expr {2 * $sram_width + $sram_pair_gap}]
  set step [expr {($die_width - 2 * [lindex $core_margin 0] - 4 * $pair_width) / 5}]
  set x [expr {[lindex $core_margin 0] + $step}]
  foreach {west east} $columns {
    place_sram_column $west $x $y_top MY
    place_sram_column $east [expr {$x + $sram_width + $sram_pair_gap}] $y_top R0
    set x [expr {$x + $pair_width + $step}]
  }
}

proc port_srams {port} {
  return [instances_of fakeregfile_64x64 [format {g_link\[%d\]} $port]]
}

proc place_level_macros {} {
  global die_height sram_height sram_end_band sram_row_gap
  set west [port_srams 3]
  set east [port_srams 1]
  # the west and east ports put SRAMs 0 to 3 at the north end and 4 to 7 at the south
  # end; the north and south ports stand SRAM k over SRAM k + 4
  foreach {end_port y_top half} [list 0 [expr {$die_height - $sram_end_band}] 0 \
      2 [expr {$sram_end_band + 2 * $sram_height + $sram_row_gap}] 4] {
    set end_srams [port_srams $end_port]
    set columns {}
    foreach first [list $half [expr {$half + 2}]] {
      lappend columns [lrange $west $first [expr {$first + 1}]]
    }
    foreach k {0 1 2 3} {
      lappend columns [list [lindex $end_srams $k] [lindex $end_srams [expr {$k + 4}]]]
    }
    foreach first [list $half [expr {$half + 2}]] {
      lappend columns [lrange $east $first [expr {$first + 1}]]
    }
    place_sram_end $columns $y_top
  }
}

proc place_level_regions {} {}

proc add_level_blockages {} {}

# pins
# the engine ports and the feedthrough lanes take the heights of the engines' own
# pins, read from the engine floorplan and turned as the engine copies are placed,
# so that each wire crosses the channel straight. the rest of each west and east
# entry, the control ports and the clock sit at the height of the channel between
# the engines.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_min_tracks 1

set engine_to_router {
  e2r_flit in_flit e2r_valid in_valid e2r_credit in_credit
  e2r_ack_valid in_ack_valid e2r_ack_credit in_ack_credit e2r_ack in_ack
  r2e_flit out_flit r2e_valid out_valid r2e_ack_valid out_ack_valid r2e_ack out_ack
}

proc router_pin_name {engine name} {
  if {[regexp {^ft_(i2r_out|r2e_in)\[(\d+)\]$} $name -> lane bit]} {
    set side [expr {$engine % 2 == 0 ? "w" : "e"}]
    set direction [expr {$lane eq "i2r_out" ? "rx" : "tx"}]
    set offset [expr {$engine < 2 ? 0 : 256}]
    return "d2d_${side}_${direction}_flit\[[expr {$bit + $offset}]\]"
  }
  regexp {^([a-z0-9_]+)(.*)$} $name -> base index
  if {[dict exists $::engine_to_router $base]} {
    return "eng${engine}_[dict get $::engine_to_router $base]$index"
  }
  return ""
}

proc place_level_pins {} {
  global die_width engine_height channel
  set in [open $::env(ENGINE_LAYOUT)/pins.tcl]
  set lines [split [read $in] "\n"]
  close $in
  foreach engine {0 1 2 3} {
    set x [expr {$engine % 2 == 0 ? 0 : $die_width}]
    foreach line $lines {
      if {![regexp {place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer engine_x engine_y]} {
        continue
      }
      set router_name [router_pin_name $engine $name]
      if {$router_name eq ""} {
        continue
      }
      if {$engine < 2} {
        set y [expr {$engine_height + $channel + $engine_y}]
      } else {
        set y [expr {$engine_height - $engine_y}]
      }
      place_pin -pin_name $router_name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
  }

  set low [expr {$engine_height - 2}]
  set high [expr {$engine_height + $channel + 2}]
  set_io_pin_constraint -pin_names [get_ports {d2d_w_* clk rst_sync_n ctl_phase chiplet_id* stat_* scan_*}] \
    -region left:$low-$high
  set_io_pin_constraint -pin_names [get_ports d2d_e_*] -region right:$low-$high
  set_io_pin_constraint -pin_names [get_ports d2d_n_*] -region top:2-[expr {$die_width - 2}]
  set_io_pin_constraint -pin_names [get_ports d2d_s_*] -region bottom:2-[expr {$die_width - 2}]
}

# power grid
# as in the engine. the SRAMs take M5 straps across their M4 supply pins.
set supply_pin_layers {M6}
set core_straps {
  {M3 0.09 0.072 10.8 2.7}
  {M4 0.12 0.072 10.8 2.7}
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.5}
}
# the M3 straps repeat at 10.8 um from the west core edge, so the last one stands 9 um
# from the east core edge. the rails under the M4 straps get no stacked via from M5
# (the M4 strap takes its place), so along the east edge they reached the grid only at
# that last M3 strap: the east port's output buffers, which sit on that edge beside
# their pins, read 1.01% of static drop there. one more M3 pair 1.5 um inside the
# east core edge joins those rails to the M4 straps.
set edge_straps [list [list M3 0.09 0.072 \
  [expr {$die_width - 2 * [lindex $core_margin 0] - 1.5}]]]
set core_connects {
  {-layers {M1 M2}}
  {-layers {M2 M3}}
  {-layers {M2 M5}}
  {-layers {M3 M4}}
  {-layers {M4 M5}}
  {-layers {M5 M6}}
}
set macro_grids {
  {name sram cells fakeregfile_64x64 halo {1.08 1.08 1.08 1.08}
   straps {{M5 0.12 0.072 2.7 1.35}}
   connects {{-layers {M4 M5}} {-layers {M5 M6}}}}
}

# layout stream: no hardened blocks inside
set gds_blocks {}

# clock tree: the SRAMs hang on the register tree through chains of their own
set cts_macro_chain_cells {fakeregfile_64x64}

# placement
# the band's cells fill about 30% of the room left by the SRAMs: a target well under
# the old 0.66 spreads the crossbar and the engine port registers over the middle
# instead of packing them. 0.4 left no less overflow than 0.5, and 4 ps less slack.
set place_options {}
set place_density 0.5
set port_buffer BUFx2_ASAP7_75t_R
set place_setup_margin 0
set route_layer_adjustments {M2-M3 0.3 M4-M6 0.2}

# routed repair
# after the written-out rounds, sign-off read 21 slews over the limit (the crossbar's
# select nets, 384 ps) and setup misses of up to 53 ps on crossbar outputs whose long
# wires had been routed again around congestion; laypnr's routed repair takes the
# longest late nets to faster layers first and keeps only rounds that gain.
set final_repair routed
set final_slew_margin 25

# the scan enable's tree, held at 0 in the flow's constraints, is repaired for slew at
# global route with a margin for the extracted wires and the later moves
set held_slew_ports {scan_en}
set held_slew_margin 25

# scan
set scan_chain_count 8
set scan_port_offset 0
set scan_order bands
set scan_strip_height 2.16
set scan_chain_end_exclude {}

set picture_resolution 0.15
