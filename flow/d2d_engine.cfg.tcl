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

# replay SRAMs
# a row of four along the east edge, pins (west edge, M4) facing the logic, below a
# band of rows under the north edge for the cluster registers. the gaps give the pins
# room for hold buffers and for wires that climb to M5 and M6 over the next SRAM.
# gaps of 13.5 um overflowed more (18% of the engine above capacity against 6%).
set sram_width 16.72
set sram_height 84.0
set sram_gap 8.1
set sram_top_band 12.15
set sram_east_margin 1.08

proc place_level_macros {} {
  global die_width die_height sram_width sram_height sram_gap sram_top_band sram_east_margin
  set srams [instances_of fakeram_256x128]
  set count [llength $srams]
  set x [expr {$die_width - $sram_east_margin - $count * $sram_width - ($count - 1) * $sram_gap}]
  set y [expr {$die_height - $sram_top_band - $sram_height}]
  foreach name $srams {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set x [expr {$x + $sram_width + $sram_gap}]
  }
}

proc place_level_regions {} {}

# keep-outs
# cells in front of each SRAM's pins are held to half density, so that the pins keep
# their tracks. the blockage stops short of the row ends, where the end caps stand,
# and leaves out the tap columns, since the legalizer rejects a fixed cell under a
# blockage.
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
  global die_width die_height sram_width sram_height sram_gap sram_top_band sram_east_margin macro_row_halo
  set count [llength [instances_of fakeram_256x128]]
  set inset [expr {[lindex $macro_row_halo 0] + 0.54}]
  set y0 [expr {$die_height - $sram_top_band - $sram_height}]
  set y1 [expr {$die_height - $sram_top_band}]
  set x [expr {$die_width - $sram_east_margin - $count * $sram_width - ($count - 1) * $sram_gap}]
  for {set i 0} {$i < $count} {incr i} {
    add_partial_blockage [expr {$x - $sram_gap + $inset}] $y0 [expr {$x - $inset}] $y1 50
    set x [expr {$x + $sram_width + $sram_gap}]
  }
}

# pins
# the router port and the feedthroughs run in fixed bit order, upwards from the
# engine's south end, so that the router's pins can face them across the channel in
# the same order. feedthrough bit i enters and leaves at the same height.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_min_tracks 1

# the router port keeps below the SRAM row, 4 um clear of it. with the lowest 60 um
# its 1,664 pins took three quarters of the M4 and M6 tracks on that stretch, and the
# router's rows behind them overflowed; over about 100 um they take 45%. (16 um clear
# overflowed the router more.)
set router_port_top [expr {$die_height - $sram_top_band - $sram_height - 4.0}]

proc place_level_pins {} {
  global die_width router_port_top
  set east_top $router_port_top

  # a group must fit on one layer, so each bus is a group of its own
  foreach bus {ft_i2r_out ft_r2e_in r2e_flit r2e_ack e2r_flit e2r_ack} {
    set_io_pin_constraint -pin_names [port_names "$bus\[*\]"] -region right:2-$east_top -group -order
  }
  set_io_pin_constraint -pin_names {r2e_valid r2e_ack_valid e2r_credit e2r_ack_credit e2r_valid e2r_ack_valid} \
    -region right:2-$east_top
  foreach bus {ft_i2r_in ft_r2e_out} {
    set_io_pin_constraint -pin_names [port_names "$bus\[*\]"] -region left:2-$east_top -group -order
  }

  set_io_pin_constraint -pin_names [get_ports clu_*] -region top:2-[expr {$die_width - 2}]

  # the reset reaches clu_in_tready, clu_in_room and clu_out_tvalid through gates
  # alone, so it enters beside them
  set_io_pin_constraint -pin_names rst_sync_n -region top:2-[expr {$die_width - 2}]

  set clock_x [expr {$die_width - 12}]
  set_io_pin_constraint -pin_names [get_ports {clk ctl_phase}] \
    -region bottom:$clock_x-[expr {$die_width - 2}]
  set_io_pin_constraint -pin_names [get_ports {cfg_* tick stat_* sync_epoch* eng_index* chiplet_id* scan_*}] \
    -region bottom:2-[expr {$clock_x - 2}]
}

# power grid
# M1 rails with M2 under them, M3 and M5 vertical and M4 and M6 horizontal straps,
# supply pins on M6. the SRAMs take M5 straps across their M4 supply pins.
set supply_pin_layers {M6}
set core_straps {
  {M3 0.09 0.072 10.8 2.7}
  {M4 0.12 0.072 10.8 2.7}
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.5}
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

# placement
set place_density 0.72
set port_buffer BUFx2_ASAP7_75t_R
set place_setup_margin 0
set route_layer_adjustments {M2-M3 0.3 M4-M6 0.2}

# scan
set scan_chain_count 8
set scan_port_offset 0
set scan_order bands
set scan_strip_height 2.16
set scan_chain_end_exclude {}

set picture_resolution 0.12
