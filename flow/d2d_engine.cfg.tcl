set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set sram_lib $platform_dir/lib/NLDM/fakeram_256x128.lib
set macro_libs [dict create SS $sram_lib TT $sram_lib FF $sram_lib]
set signal_layers M2-M6

# floorplan
# the outline holds about 12,200 um2 of cells once the 22,650 flops are scan flops,
# and 5,618 um2 of SRAM, at 62% of the core. drawn as the north-west engine (R0):
# cluster port on the north edge, router port and feedthrough outputs on the east
# edge near the die's mid-height (the engine's south end), feedthrough inputs on the
# west edge, control and scan on the south edge facing the channel.
source [file join $flow_dir die_plan.tcl]
set die_width $engine_width
set die_height $engine_height
set core_margin {1.08 1.08}
set tap_distance 25
set macro_row_halo {1.08 1.08}
lassign $macro_row_halo macro_row_halo_x macro_row_halo_y

# replay SRAMs
# two columns of two along the west edge, from the north edge down, each turned (MY)
# so that its M4 pin edge faces east. a row of four along the north edge sent about
# 1,000 nets down through the 8 um gaps between the SRAMs and overflowed vertically;
# in columns the pins leave sideways on M4 and M6, the west column's over the east
# column on M6, and the whole east edge stays free for the router port. the band under
# the columns carries the feedthroughs straight across.
set sram_width 16.72
set sram_height 84.0
set sram_column_gap 8.64
set sram_stack_gap 2.16
set sram_north_margin 1.08
set sram_west_margin 1.08

proc sram_columns {} {
  global die_height sram_width sram_height sram_column_gap sram_stack_gap sram_north_margin sram_west_margin
  set top [expr {$die_height - $sram_north_margin - $::macro_row_halo_y}]
  set columns {}
  foreach column {0 1} {
    set x [expr {$sram_west_margin + $::macro_row_halo_x + $column * ($sram_width + $sram_column_gap)}]
    lappend columns [list $x [expr {$top - 2 * $sram_height - $sram_stack_gap}] $top]
  }
  return $columns
}

proc place_level_macros {} {
  global sram_height sram_stack_gap
  set srams [instances_of fakeram_256x128]
  # SRAM k holds bits 128k to 128k+127: the west column takes 0 and 1
  set index 0
  foreach column [sram_columns] {
    lassign $column x y_low y_top
    foreach y [list [expr {$y_top - $sram_height}] $y_low] {
      place_macro -macro_name [lindex $srams $index] -location [list $x $y] -orientation MY
      incr index
    }
  }
}

proc place_level_regions {} {}

# keep-outs
# the rows between the columns hold the west column's pin escapes and the hold buffers
# of its inputs, at half density. the blockage leaves out the tap columns, since the
# legalizer rejects a fixed cell under a blockage.
proc add_partial_blockage {x0 y0 x1 y1 density} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pieces [list [list $x0 $x1]]
  foreach name [instances_of $::tap_master] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set tap_x0 [expr {double([$box xMin]) / $dbu}]
    set tap_x1 [expr {double([$box xMax]) / $dbu}]
    if {[$box yMax] <= $y0 * $dbu || [$box yMin] >= $y1 * $dbu} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      if {$tap_x1 <= $a || $tap_x0 >= $b} {
        lappend cut $piece
        continue
      }
      if {$tap_x0 > $a} {
        lappend cut [list $a $tap_x0]
      }
      if {$tap_x1 < $b} {
        lappend cut [list $tap_x1 $b]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece a b
    if {$b - $a >= 0.5} {
      create_blockage -region [list $a $y0 $b $y1] -max_density $density
    }
  }
}

proc add_level_blockages {} {
  global sram_width
  lassign [lindex [sram_columns] 0] x y_low y_top
  set inset [expr {$::macro_row_halo_x + 0.54}]
  lassign [lindex [sram_columns] 1] x_east
  add_partial_blockage [expr {$x + $sram_width + $inset}] $y_low [expr {$x_east - $inset}] $y_top 50
}

# pins
# the router port and the feedthroughs run in fixed bit order, upwards from the
# engine's south end, so that the router's pins can face them across the channel in
# the same order. on the west edge the feedthroughs take the band under the SRAM
# columns. on the east edge they share the lowest 110 um with the router port, near
# the die's mid-height: with the feedthroughs in the 26 um band alone on both edges,
# their 1,024 pins on each of the router's long edges left its vertical layers 4% over
# capacity there, and the router port spread above them put its far pins in front of
# the SRAMs at the band's ends. the cluster port and the reset take the north edge
# east of the columns.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_min_tracks 1
set router_port_height 110.0

proc place_level_pins {} {
  global die_width sram_width router_port_height
  lassign [lindex [sram_columns] 0] x_west y_low
  lassign [lindex [sram_columns] 1] x_east
  set band_top [expr {$y_low - $::macro_row_halo_y - 0.5}]
  set north_low [expr {$x_east + $sram_width + $::macro_row_halo_x + 2.0}]

  # a group must fit on one layer, so each bus is a group of its own
  foreach bus {ft_i2r_out ft_r2e_in r2e_flit r2e_ack e2r_flit e2r_ack} {
    set_io_pin_constraint -pin_names [port_names "$bus\[*\]"] -region right:1-$router_port_height -group -order
  }
  set_io_pin_constraint -pin_names {r2e_valid r2e_ack_valid e2r_credit e2r_ack_credit e2r_valid e2r_ack_valid} \
    -region right:1-$router_port_height
  foreach bus {ft_i2r_in ft_r2e_out} {
    set_io_pin_constraint -pin_names [port_names "$bus\[*\]"] -region left:1-$band_top -group -order
  }

  set_io_pin_constraint -pin_names [get_ports clu_*] -region top:$north_low-[expr {$die_width - 2}]

  # the reset reaches clu_in_tready, clu_in_room and clu_out_tvalid through gates
  # alone, so it enters beside them
  set_io_pin_constraint -pin_names rst_sync_n -region top:$north_low-[expr {$die_width - 2}]

  set clock_x [expr {$die_width - 12}]
  set_io_pin_constraint -pin_names [get_ports {clk ctl_phase}] \
    -region bottom:$clock_x-[expr {$die_width - 2}]
  set_io_pin_constraint -pin_names [get_ports {cfg_* tick stat_* sync_epoch* eng_index* chiplet_id* scan_*}] \
    -region bottom:2-[expr {$clock_x - 2}]
}

# power grid
# M1 rails with M2 under them, M3 and M5 vertical and M4 and M6 horizontal straps,
# supply pins on M6. the SRAMs take M5 straps across their M4 supply pins. the
# engine's own drop was 0.85% against its share of 0.75%, at the SRAM clock buffers
# at the west end of the short rows between the SRAM columns, 3 um along the M1 rail
# from the nearest strap. M3 straps every 5.4 um put one beside them; the wider M6
# straps alone changed nothing there.
set supply_pin_layers {M6}
set core_straps {
  {M3 0.09 0.072 5.4 2.7}
  {M4 0.12 0.072 10.8 2.7}
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.416 0.096 5.4 0.5}
}
set core_connects {
  {-layers {M1 M2}}
  {-layers {M2 M3}}
  {-layers {M2 M5}}
  {-layers {M3 M4}}
  {-layers {M4 M5}}
  {-layers {M5 M6}}
}
set macro_grids {
  {name sram cells fakeram_256x128 halo {1.08 1.08 1.08 1.08}
   straps {{M5 0.12 0.072 2.7 1.35}}
   connects {{-layers {M4 M5}} {-layers {M5 M6}}}}
}

# layout stream: no hardened blocks inside
set gds_blocks {}

# clock tree: the SRAMs hang on the register tree through chains of their own
set cts_macro_chain_cells {fakeram_256x128}

# placement
set place_options {}
set place_density 0.72
set port_buffer BUFx2_ASAP7_75t_R
# the cluster outputs drive the top's wire to its die pin, about 18 um and 18 fF with
# the top's port buffer
set port_output_buffers {clu_out_* BUFx4_ASAP7_75t_SL}
set place_setup_margin 0
set route_layer_adjustments {M2-M3 0.3 M4-M6 0.2}

# the scan enable's tree, held at 0 in the flow's constraints, is repaired for slew at
# global route with a margin for the extracted wires and the later moves (without it,
# sign-off read 16 enable buffers at up to 0.326 ns against the 0.32 ns limit at SS)
set held_slew_ports {scan_en}
set held_slew_margin 25

# scan
set scan_chain_count 8
set scan_port_offset 0
set scan_order bands
set scan_strip_height 2.16
set scan_chain_end_exclude {}

set picture_resolution 0.12
