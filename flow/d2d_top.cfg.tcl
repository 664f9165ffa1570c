set engine_abstract $::env(ENGINE_LAYOUT)/abstract
set router_abstract $::env(ROUTER_LAYOUT)/abstract
set macro_lefs [list $engine_abstract/d2d_engine.lef $router_abstract/d2d_router.lef]
set macro_libs [dict create]
foreach {kit_corner corner} {SS slow TT typical FF fast} {
  dict set macro_libs $kit_corner [list $engine_abstract/d2d_engine_$corner.lib \
    $router_abstract/d2d_router_$corner.lib]
}
set signal_layers M2-M7

# floorplan
# the partitions stand where the die plan puts them. the top's own cells (port
# buffers, edge stations, the register block, the clock root and the reset
# synchronizers) fill the strips along the die edges and the channels.
source [file join $flow_dir die_plan.tcl]
set die_width $chip_width
set die_height $chip_height
set core_margin {1.08 1.08}
set tap_distance 25
set macro_row_halo {1.08 1.08}

proc place_level_macros {} {
  foreach name [concat [instances_of d2d_engine] [instances_of d2d_router]] {
    lassign [dict get $::partition_places $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# relay banks
# the status and configuration relay banks of each partition stand in a region beside
# its pins, in the channel or strip that those pins face, so that the partition's
# side of each path is short. the banks are found by name and their partitions by
# their wires; a bank of the top's own logic is left to its wires. a region takes
# half the channel, as the partitions on both sides of a channel may have one.
set relay_patterns {u_status_relay_* u_config_relay_*}
set relay_density 0.5
set relay_depth [expr {$channel / 2}]

proc relay_banks {} {
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::relay_patterns {
      if {[string match $pattern $name]} {
        regexp {^[^./]+} $name bank
        dict lappend banks $bank $inst
      }
    }
  }
  return $banks
}

# the partition pins on a bank's nets, by partition, looking through one cell
# outside the bank, as the synthesized banks reach the pins through inverters and
# multiplexers. nets of more than eight pins (clock, reset, enables) are skipped.
proc net_neighbours {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
    return {}
  }
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others $other
    }
  }
  return $others
}

proc served_pins {insts} {
  set bank [dict create]
  foreach inst $insts {
    dict set bank [$inst getName] 1
  }
  set pins [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      foreach other [net_neighbours $iterm] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} {
          dict lappend pins [$cell getName] $other
          continue
        }
        if {[dict exists $bank [$cell getName]]} {
          continue
        }
        foreach cell_iterm [$cell getITerms] {
          foreach far [net_neighbours $cell_iterm] {
            if {[[[$far getInst] getMaster] isBlock]} {
              dict lappend pins [[$far getInst] getName] $far
            }
          }
        }
      }
    }
  }
  return $pins
}

# the logic of a bank's own cone: cells whose every input comes from the bank, from
# logic already taken, or from a broadcast net (more than four loads, as the read
# address's word select). the status banks' word multiplexers are such logic; left to
# their wires they drifted towards the register block, and the 144 held bits of each
# west engine's bank ran along the channel to them.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc bank_logic {insts} {
  set inside [dict create]
  foreach inst $insts {
    dict set inside [$inst getName] 1
  }
  set frontier $insts
  set added {}
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$out getNet] getITerms] {
          set cell [$iterm getInst]
          set name [$cell getName]
          if {![$iterm isInputSignal] || [dict exists $inside $name] || [[$cell getMaster] isBlock] \
              || ![string match _* $name]} {
            continue
          }
          set taken 1
          foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
              continue
            }
            set net [$input getNet]
            set driver [net_driver $net]
            if {($driver ne "" && [dict exists $inside [$driver getName]]) || [llength [$net getITerms]] > 4} {
              continue
            }
            set taken 0
            break
          }
          if {$taken} {
            dict set inside $name 1
            lappend added $cell
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return $added
}

# the cells that feed the bank alone: the reset gate ahead of each held bit. left to
# their wires they stood by the partition pins and the bank's inputs ran along the
# channel to the bank (138 of the 1,000 wires across one cut of the west channel)
proc bank_inputs {insts} {
  set inside [dict create]
  foreach inst $insts {
    dict set inside [$inst getName] 1
  }
  set added {}
  foreach inst $insts {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$input getNet]]
      if {$driver eq "" || [dict exists $inside [$driver getName]] || [[$driver getMaster] isBlock] \
          || ![string match _* [$driver getName]]} {
        continue
      }
      set taken 1
      foreach out [$driver getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
            set taken 0
          }
        }
      }
      if {$taken} {
        dict set inside [$driver getName] 1
        lappend added $driver
      }
    }
  }
  return $added
}

proc place_level_regions {} {
  global relay_density relay_depth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # each bank goes to the partition that holds most of its partition pins, if that is
  # more than half of them; a bank that feeds all partitions alike is left to its wires
  set served [dict create]
  dict for {bank insts} [relay_banks] {
    set pins [served_pins $insts]
    set partition ""
    set total 0
    dict for {name list} $pins {
      incr total [llength $list]
      if {$partition eq "" || [llength $list] > [llength [dict get $pins $partition]]} {
        set partition $name
      }
    }
    if {$partition eq "" || 2 * [llength [dict get $pins $partition]] <= $total} {
      puts "relay bank $bank serves no single partition: its wires place it"
      continue
    }
    set logic [concat [bank_inputs $insts] [bank_logic $insts]]
    puts "relay bank $bank: [llength $insts] registers, [llength $logic] cells of its own logic"
    dict lappend served $partition [list $bank [concat $insts $logic] [dict get $pins $partition]]
  }

  dict for {partition banks} $served {
    set insts {}
    set pins {}
    foreach bank $banks {
      lappend insts {*}[lindex $bank 1]
      lappend pins {*}[lindex $bank 2]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set pin_xs {}
    set pin_ys {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend pin_xs $pin_x
      lappend pin_ys $pin_y
    }
    set area 0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set depth [expr {round($relay_depth * $dbu)}]
    set length [expr {max(round($area / $relay_density / $depth), 10 * $dbu)}]

    # the box stands outside the partition edge nearest the pins, centred on them
    set box [[$block findInst $partition] getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]

    # the box spans at least the pins that it serves, so that their wires drop
    # straight across the channel into it
    if {[lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] < 2} {
      set low [tcl::mathfunc::min {*}$pin_ys]
      set high [tcl::mathfunc::max {*}$pin_ys]
      set y [expr {($low + $high) / 2}]
    } else {
      set low [tcl::mathfunc::min {*}$pin_xs]
      set high [tcl::mathfunc::max {*}$pin_xs]
      set x [expr {($low + $high) / 2}]
    }
    set length [expr {max($length, $high - $low)}]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set region [list [expr {[$box xMin] - $depth}] [expr {$y - $length / 2}] [$box xMin] [expr {$y + $length / 2}]] }
      1 { set region [list [$box xMax] [expr {$y - $length / 2}] [expr {[$box xMax] + $depth}] [expr {$y + $length / 2}]] }
      2 { set region [list [expr {$x - $length / 2}] [expr {[$box yMin] - $depth}] [expr {$x + $length / 2}] [$box yMin]] }
      3 { set region [list [expr {$x - $length / 2}] [$box yMax] [expr {$x + $length / 2}] [expr {[$box yMax] + $depth}]] }
    }
    lassign $region x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]

    set db_region [odb::dbRegion_create $block relay_$partition]
    odb::dbBox_create $db_region $x0 $y0 $x1 $y1
    foreach inst $insts {
      $db_region addInst $inst
    }
    puts [format "relay banks of %s (%d cells): %.2f %.2f %.2f %.2f um" $partition [llength $insts] \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
      [expr {double($y1) / $dbu}]]
  }
  place_clock_root
  place_reset_synchronizer
}

# core reset synchronizer and the phase register
# the core reset's synchronizer and its shift-mode bypass stand at the west hub of the
# clock trunk, where the west channel crosses the channel between the west engines and
# the reset pin's row meets the west channel. left to its wires, the synchronizer's
# output flop stood 65 um into the half channel, was clocked 80 ps after the hub's
# mean, and its one-cycle runs to the east station's and the east engines' reset stages
# missed setup by 39.5 ps (route 13). from the hub, every reset stage lies within about
# 590 um of wire. the region takes the channel's west half, since the router's relay
# banks take its east half there.
# the clock root's ctl_phase register stands there too: its loads are the ctl_phase
# pin in the middle of the west edge and the first phase stage of each partition's
# feed, beside the partitions' pins at the channel crossings. left to its wires it
# stood in the north strip beside the divider, clocked 95 ps after the core registers'
# mean, and its 440 um to the pin missed the output budget by 16.3 ps at SS.
set reset_region_height 10.0
proc place_reset_synchronizer {} {
  global reset_region_height west_x engine_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get [clock_hub_places] west] hub_x hub_y
  set half [expr {$reset_region_height / 2}]
  set box [list [expr {round(($west_x + $engine_width) * $dbu)}] [expr {round(($hub_y - $half) * $dbu)}] \
    [expr {round($hub_x * $dbu)}] [expr {round(($hub_y + $half) * $dbu)}]]
  set region [odb::dbRegion_create $block core_reset]
  odb::dbBox_create $region {*}$box
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_reset.u_core_sync.* $name] || [string match u_reset.u_core_bypass.* $name]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cell of the core reset's synchronizer found"
  }
  set phase [$block findInst {u_clock_root.ctl_phase$_DFF_P_}]
  if {$phase eq "NULL"} {
    error "no ctl_phase register in the clock root"
  }
  $region addInst $phase
  puts [format "core reset synchronizer (%d cells) and the ctl_phase register at the west hub, %.2f %.2f um" \
    $count $hub_x $hub_y]
}

# clock root
# the divider and the control clock's multiplexer stand in the north strip beside the
# clock pin, so that the divider takes its clock from the root buffer of the core
# clock's trunk: the control clock's tree after the multiplexer spans the die as the
# core clock's does, and only a divider clocked that early lets the control registers
# meet the core registers (in the west channel crossing, behind the trunk, they came
# 790 ps after them). the registers that clear the divider after the control reset
# take the divider's early clock with it. ctl_phase, which the core clock's tree
# clocks, stays out of the region and stands at the west hub (place_reset_synchronizer).
set clock_root_width 20.0
proc place_clock_root {} {
  global chip_width chip_height strip_north_south clock_root_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {$chip_width / 2 - $clock_root_width / 2}]
  set y0 [expr {$chip_height - $strip_north_south + 1.0}]
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $clock_root_width) * $dbu)}] [expr {round(($chip_height - 1.08) * $dbu)}]]
  set region [odb::dbRegion_create $block clock_root]
  odb::dbBox_create $region {*}$box
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clock_root.* $name] && ![string match u_clock_root.ctl_phase* $name]} {
      $region addInst $inst
      incr count
    }
  }
  puts [format "clock root (%d cells) in the north strip at %.2f %.2f um" $count $x0 $y0]
}

# the nets from the divider to the control clock's buffer carry the control clock:
# no repair may buffer them
proc protect_level_nets {} {
  set block [ord::get_db_block]
  set iterm [[$block findInst u_clock_root.u_ctl_buffer.u_buffer] findITerm A]
  for {set step 0} {$step < 4} {incr step} {
    set net [$iterm getNet]
    $net setDoNotTouch 1
    puts "kept from repair: [$net getName]"
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm A]
  }
}

proc add_level_blockages {} {}

# pins
# every wide bus pin faces the partition pin that it feeds: the feedthrough lanes of
# the west and east ports take the heights of the engines' die-edge pins, the cluster
# ports the places of the engines' own, and the north and south ports those of the
# router's ends, each turned as its partition is placed. the rest of the west and
# east ports, the register port, resets, straps and scan sit at the height of the
# channel between the engines on the west and east edges; the clock enters the middle
# of the north edge, beside the clock root.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_min_tracks 1

proc read_pin_places {file} {
  set in [open $file]
  set places {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
      lappend places [list $name $layer $x $y]
    }
  }
  close $in
  return $places
}

proc top_pin_name {instance name} {
  if {[regexp {^ft_(i2r_in|r2e_out)\[(\d+)\]$} $name -> lane bit]} {
    set side [expr {$instance in {u_eng0 u_eng2} ? "w" : "e"}]
    set direction [expr {$lane eq "i2r_in" ? "rx" : "tx"}]
    set offset [expr {$instance in {u_eng2 u_eng3} ? 256 : 0}]
    return "d2d_${side}_${direction}_flit\[[expr {$bit + $offset}]\]"
  }
  if {[regexp {^clu_(.*)$} $name -> rest] && [regexp {^u_eng(\d)$} $instance -> engine]} {
    return "clu${engine}_$rest"
  }
  if {$instance eq "u_router" && [regexp {^d2d_[ns]_} $name]} {
    return $name
  }
  return ""
}

proc place_facing_pins {places instance} {
  global die_width die_height engine_width engine_height router_width router_height
  lassign [dict get $::partition_places $instance] origin_x origin_y orientation
  set width [expr {$instance eq "u_router" ? $router_width : $engine_width}]
  set height [expr {$instance eq "u_router" ? $router_height : $engine_height}]
  foreach place $places {
    lassign $place name layer x y
    set top_name [top_pin_name $instance $name]
    if {$top_name eq ""} {
      continue
    }
    if {$orientation in {MY R180}} {
      set x [expr {$width - $x}]
    }
    if {$orientation in {MX R180}} {
      set y [expr {$height - $y}]
    }
    # the pin goes to the die edge that the partition pin faces
    if {$x < 1} {
      set x 0
      set y [expr {$origin_y + $y}]
    } elseif {$x > $width - 1} {
      set x $die_width
      set y [expr {$origin_y + $y}]
    } elseif {$y < 1} {
      set x [expr {$origin_x + $x}]
      set y 0
    } else {
      set x [expr {$origin_x + $x}]
      set y $die_height
    }
    place_pin -pin_name $top_name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

proc place_level_pins {} {
  global die_width engine_height channel south_y north_y router_x router_width west_x engine_width \
    chip_height chip_width east_x
  set engine_pins [read_pin_places $::env(ENGINE_LAYOUT)/pins.tcl]
  foreach instance {u_eng0 u_eng1 u_eng2 u_eng3} {
    place_facing_pins $engine_pins $instance
  }
  place_facing_pins [read_pin_places $::env(ROUTER_LAYOUT)/pins.tcl] u_router

  set low [expr {$south_y + $engine_height - 2}]
  set high [expr {$north_y + 2}]
  # scan ends stand on the side of the engine whose chains they carry (eight each,
  # engine k on 8k to 8k+7), the router's on the west edge
  set west_scan {}
  set east_scan {}
  for {set bit 0} {$bit < 40} {incr bit} {
    if {$bit / 8 in {1 3}} {
      lappend east_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
    } else {
      lappend west_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }

  # the top's own chains take arcs of its flops in order of angle about the die
  # centre, from the west edge through south, east and north. their ends stand on
  # the free stretches of the edges along that way: below and above the west and
  # east ports, and at the channels on the south and north edges.
  set west_channel "[expr {$west_x + $engine_width}]-$router_x"
  set east_channel "[expr {$router_x + $router_width}]-[expr {$router_x + $router_width + $channel}]"
  set low_side "20-[expr {$south_y + $engine_height - 62}]"
  set high_side "[expr {$north_y + 62}]-[expr {$chip_height - 20}]"
  foreach chain {40 41 42 43 44 45 46 47} region [list left:$low_side bottom:$west_channel \
      bottom:$east_channel right:$low_side right:$high_side top:$east_channel top:$west_channel \
      left:$high_side] {
    set_io_pin_constraint -region $region -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  set_io_pin_constraint -region left:$low-$high -pin_names [concat $west_scan \
    [port_names {d2d_w_* s_axil_* rst_n ctl_rst_n chiplet_id* ctl_phase scan_en scan_mode}]]
  set_io_pin_constraint -region right:$low-$high -pin_names [concat $east_scan [port_names d2d_e_*]]
  set_io_pin_constraint -pin_names [get_ports clk] -region top:[expr {$chip_width / 2 - 10}]-[expr {$chip_width / 2 + 10}]

  # the cluster tlast outputs are tied in the top, so no engine pin places them: each
  # goes to its cluster's edge above or below its engine
  set west_span "$west_x-[expr {$west_x + $engine_width}]"
  set east_span "$east_x-[expr {$east_x + $engine_width}]"
  set_io_pin_constraint -region top:$west_span -pin_names clu0_out_tlast
  set_io_pin_constraint -region top:$east_span -pin_names clu1_out_tlast
  set_io_pin_constraint -region bottom:$west_span -pin_names clu2_out_tlast
  set_io_pin_constraint -region bottom:$east_span -pin_names clu3_out_tlast
}

# power grid
# M8 and M9 straps in pairs, each rail on an 8 um pitch with the other rail 4 um away,
# under the bump array of 40 um per rail, whose bumps stand on every fifth crossing of
# their rail. M7 straps cross the partitions' M6 supply pins, which run in the same
# direction as M8. the top's own rows take M1 and M2 rails and M5 and M6 straps, which
# stop at the partitions. pdngen's default via arrays between M6 and M7 and between M8
# and M9 break the kit's via spacing, hence the cut pitches.
# with one 1.6 um strap per rail every 40 um, route 15 read a static drop of 8.8% on
# VDD and 12.1% on VSS at the router, which draws 388 mW (its own run): the current
# ran along M8 from the bump columns to the M7 straps over the router, 14 mA on a
# strap. five 1.8 um straps in place of each (the kit's M8 and M9 take 2 um at most,
# and two cuts a via from 1.805 um) carry it on about a sixth of that resistance.
set supply_pin_layers {M9}
set core_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.5}
  {M7 0.544 4.856 10.8 2.0}
  {M8 1.8 2.2 8.0 10.0}
  {M9 1.8 2.2 8.0 10.0}
}
set core_connects {
  {-layers {M1 M2}}
  {-layers {M2 M5}}
  {-layers {M5 M6}}
  {-layers {M6 M7} -cut_pitch 0.078}
  {-layers {M7 M8}}
  {-layers {M8 M9} -cut_pitch 0.114}
}
set macro_grids {
  {name partition cells {d2d_engine d2d_router} halo {1.08 0 1.08 0}
   straps {}
   connects {{-layers {M6 M7} -cut_pitch 0.078}}}
}

# layout stream: the partitions from their own routed streams
set gds_blocks [dict create d2d_engine $::env(ENGINE_LAYOUT)/final.gds d2d_router $::env(ROUTER_LAYOUT)/final.gds]

# clock tree: the partitions are sinks of the tree, balanced by the clock-tree
# latency that their views give
set cts_macro_chain_cells {}

# clock structure
# the router band runs from the south strip to the north strip, so the top's cells
# lie in a ring of strips and in the two vertical channels with the half channels
# between the engines, and no wire crosses the die's middle except through the north
# or south strip. built from the clock pin over the whole die, the tree builder took
# the east half round through the south strip and padded every other branch to
# match: the top's registers were clocked at about 930 ps and the partitions' pins at
# 540 to 640 ps (slow corner, late), and the 5% derates on that latency cost each die
# port path about 45 ps. the core clock therefore runs on a trunk of its own from the
# pin in the middle of the north edge: to a hub beside the pin for the north strip,
# and along the north strip and down each vertical channel to a hub at each crossing
# with the channel between the engines. the partitions' clock pins lie at these
# crossings (the router's and the west engines' at the west one, the east engines' at
# the east one). each of these hubs takes the sinks on its side of the die's middle.
# the tree builder builds first below the clock gates and the control clock's
# multiplexer, then below the hubs, so that the hubs' trees count the time behind the
# gates. the hubs that come first are then held back by buffers until all hubs'
# registers meet. the divider stays on the root buffer's net, ahead of the trunk, and
# is held back until the control registers meet the core registers.
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_step 50.0
set clock_balance_buffer BUFx4_ASAP7_75t_SL

proc clock_hub_places {} {
  global west_x engine_width channel south_y engine_height router_x router_width chip_width \
    chip_height strip_north_south
  set y [expr {$south_y + $engine_height + $channel / 2}]
  return [dict create \
    north [list [expr {$chip_width / 2}] [expr {$chip_height - $strip_north_south / 2}]] \
    west [list [expr {$west_x + $engine_width + $channel / 2}] $y] \
    east [list [expr {$router_x + $router_width + $channel / 2}] $y]]
}

proc clock_hub_of {x y} {
  global chip_width chip_height strip_north_south
  if {$y > $chip_height - $strip_north_south} {
    return north
  }
  return [expr {$x < $chip_width / 2 ? "west" : "east"}]
}

# the registers on the divider's early clock: the clock root's, but ctl_phase. both
# stages of the control reset synchronizer take that clock with the divider and its
# clearing flops, so that its second stage samples the first a whole period later and
# the path from it to the clearing flops is timed on one clock point (on the tree's
# clock, some 620 ps later at SS, the second stage missed those flops by 93 ps). the
# first stage's D is the asynchronous ctl_rst_n pin, bounded by a maximum delay; the
# sign-off configuration lists it as a register clocked apart from the port registers
set clock_root_tree_registers {u_clock_root.ctl_phase*}
proc clock_root_early_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match u_clock_root.* $name] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set early 1
    foreach pattern $::clock_root_tree_registers {
      if {[string match $pattern $name]} {
        set early 0
      }
    }
    if {$early} {
      lappend pins $name/CLK
    }
  }
  return $pins
}

# points of the trunk from a hub back to the pin, one step apart: up the vertical
# channel to the north strip, then along it to the pin
proc clock_trunk_points {pin_x pin_y hub_x hub_y step} {
  set turn_y [expr {$pin_y - 4.0}]
  set points {}
  set y $hub_y
  while {$y < $turn_y} {
    lappend points [list $hub_x $y]
    set y [expr {$y + $step}]
  }
  set x $hub_x
  set direction [expr {$pin_x > $hub_x ? 1 : -1}]
  while {$direction * ($pin_x - $x) > $step / 2} {
    lappend points [list $x $turn_y]
    set x [expr {$x + $direction * $step}]
  }
  return $points
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the trunk and hubs; returns the nets on which the tree builder builds
proc build_clock_trunk {} {
  global die_width clock_trunk_buffer clock_trunk_step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [$block findNet clk]
  set pin [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

  # a root buffer beside the pin drives the trunks and the divider, so that the pin's
  # driver sees one load
  set root [get_full_name [insert_buffer -buffer_cell $clock_trunk_buffer -net clk \
    -location [list $pin_x [expr {$pin_y - 3.0}]] -buffer_name clock_root -net_name clock_root]]
  set clock_net [[output_iterm [$block findInst $root]] getNet]

  set early_pins [clock_root_early_pins]
  set sinks [dict create north {} west {} east {}]
  foreach iterm [$clock_net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || $name in $early_pins} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [clock_hub_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] $name
  }

  set hub_nets {}
  dict for {side place} [clock_hub_places] {
    lassign $place hub_x hub_y
    set loads [get_pins [dict get $sinks $side]]
    set hub 1
    foreach point [clock_trunk_points $pin_x $pin_y $hub_x $hub_y $clock_trunk_step] {
      set buffer [get_full_name [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $loads \
        -location $point -buffer_name clock_${side}_trunk -net_name clock_${side}_trunk]]
      if {$hub} {
        set hub_net [[output_iterm [$block findInst $buffer]] getNet]
        lappend hub_nets [$hub_net getName]
        set ::clock_hub($side) $buffer
        set hub 0
      }
      set loads [get_pins $buffer/A]
    }
    puts [format "clock hub %s at %.1f %.1f um: %d sinks" $side $hub_x $hub_y [llength [dict get $sinks $side]]]
  }

  # the nets behind the clock gates and the control clock's multiplexer
  set gated_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match u_clock_root.u_ctl_mux.u_mux.u_mux [$inst getName]]} {
      lappend gated_nets [[[output_iterm $inst] getNet] getName]
    }
  }
  return [dict create hubs $hub_nets gated $gated_nets]
}

# registers behind a net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival_at $pin slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the hubs that come first wait, a buffer at a time at their inputs, until all hubs'
# registers meet within 10 ps of the latest, or until one more buffer would leave them
# no closer: a buffer takes 20 to 26 ps, and with three hubs a tolerance of 10 ps let
# the hubs overtake each other in turn until the loop's limit (route 15, 40 buffers)
proc balance_clock_hubs {} {
  global clock_balance_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set means [dict create]
  set registers [dict create]
  foreach side [array names ::clock_hub] {
    set hub [$block findInst $::clock_hub($side)]
    dict set registers $side [registers_below [[output_iterm $hub] getNet]]
    dict set means $side [mean_arrival [dict get $registers $side]]
    puts [format "clock hub %s: %d registers, mean arrival %.1f ps" $side \
      [llength [dict get $registers $side]] [dict get $means $side]]
  }
  set count 0
  set step 24.0
  while {$count < 40} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$latest - $earliest < 10} {
      break
    }
    set early ""
    dict for {side mean} $means {
      if {$mean == $earliest} {
        set early $side
      }
    }
    set after [dict replace $means $early [expr {$earliest + $step}]]
    set spread_after [expr {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]]}]
    if {$spread_after >= $latest - $earliest} {
      break
    }
    set hub [$block findInst $::clock_hub($early)]
    lassign [$hub getLocation] x y
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $::clock_hub($early)/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_${early}_wait -net_name clock_${early}_wait
    incr count
    estimate_parasitics -placement
    set mean [mean_arrival [dict get $registers $early]]
    set step [expr {$mean - $earliest}]
    dict set means $early $mean
  }
  set all {}
  dict for {side list} $registers {
    lappend all {*}$list
  }
  set ::clock_core_mean [mean_arrival $all]
  puts [format "clock hubs after %d waiting buffers: %s; core registers %.1f ps" $count $means \
    $::clock_core_mean]
}

# the control registers' mean arrival, at the slow corner
proc control_mean_arrival {registers} {
  set sum 0.0
  foreach pin $registers {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
    regexp {\(clk_ctl \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $registers]}]
}

# the divider and the registers that clear it wait, a buffer at a time at their clock
# pins, until the control registers come no earlier than 10 ps before the core
# registers. where they come later even so, the hubs wait for them.
proc time_clock_divider {} {
  global clock_balance_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [$block findInst u_clock_root.u_ctl_mux.u_mux.u_mux]
  set registers [registers_below [[output_iterm $mux] getNet]]
  set early_pins [clock_root_early_pins]
  set divider [$block findInst u_clock_root.divider\$_DFF_P_]
  lassign [$divider getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set count 0
  set control [control_mean_arrival $registers]
  while {$count < 40 && $control < $::clock_core_mean - 10} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $early_pins] \
      -location $location -buffer_name clock_divider_wait -net_name clock_divider_wait
    incr count
    estimate_parasitics -placement
    set control [control_mean_arrival $registers]
  }
  set hub_count 0
  while {$hub_count < 10 && $control > $::clock_core_mean + 10} {
    foreach side [array names ::clock_hub] {
      set hub [$block findInst $::clock_hub($side)]
      lassign [$hub getLocation] hub_x hub_y
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $::clock_hub($side)/A] \
        -location [list [expr {double($hub_x) / $dbu}] [expr {double($hub_y) / $dbu}]] \
        -buffer_name clock_${side}_wait -net_name clock_${side}_wait
    }
    incr hub_count
    estimate_parasitics -placement
    set all {}
    foreach side [array names ::clock_hub] {
      lappend all {*}[registers_below [[output_iterm [$block findInst $::clock_hub($side)]] getNet]]
    }
    set ::clock_core_mean [mean_arrival $all]
  }
  puts [format "control registers (%d) at %.1f ps behind %d waiting buffers, core registers at %.1f ps behind %d more at each hub" \
    [llength $registers] $control $count $::clock_core_mean $hub_count]
}

# the phase's first stage in each partition feed
# ctl_phase leaves the clock root's register at the west hub and runs to the first
# stage of each partition's feed, beside the partition's pins, up to 250 um away; the
# two clocks share only part of the trunk, so the derates take most of their latency
# (with the register in the north strip, route 16's trial read -8.8 ps at SS into the
# east engines' feed).
# the first stages wait one balance buffer; the second stage, one cell away, keeps the
# tree's clock.
proc delay_phase_stages {} {
  global clock_balance_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match {u_feed_*.phase_stage*} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set pin "[$inst getName]/CLK"
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_phase_wait -net_name clock_phase_wait
    incr count
  }
  if {$count != 5} {
    error "delay_phase_stages: $count first phase stages, not 5"
  }
  puts "phase stages: $count first stages behind a balance buffer"
}

# control clock gates
# the tree builder takes a clock gate as a plain sink, due at its registers' arrival,
# and the gate and the tree below it come on top: on route 15 the register block's
# read registers, behind one gate, came 94 to 105 ps after the control registers' mean
# at SS, and two of them are port registers, which sign-off holds within 71 ps of it.
# each gate on the control tree whose registers come more than 20 ps late takes its
# clock from the buffer up its branch whose arrival is nearest that much earlier.
proc advance_control_gates {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_root.u_ctl_mux.u_mux.u_mux]
  set registers [registers_below [[output_iterm $mux] getNet]]
  estimate_parasitics -placement
  set mean [control_mean_arrival $registers]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [registers_below [[output_iterm $inst] getNet]]
    if {[llength $gated] && [lsearch -exact $registers [lindex $gated 0]] >= 0} {
      lappend gates [list $inst $gated]
    }
  }
  foreach gate $gates {
    lassign $gate inst gated
    set late [expr {[control_mean_arrival $gated] - $mean}]
    if {$late < 20} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set gate_arrival [control_mean_arrival [list "[$inst getName]/CLK"]]
    set best ""
    set best_gap 0
    set net [$clock_iterm getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set out [output_iterm $driver]
      set arrival [control_mean_arrival [list "[$driver getName]/[[$out getMTerm] getName]"]]
      set gap [expr {abs($gate_arrival - $arrival - $late)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$best eq "" || $best eq [$clock_iterm getNet]} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    estimate_parasitics -placement
    puts [format "clock gate %s: %d registers %.1f ps late, now on %s, %.1f ps late" [$inst getName] \
      [llength $gated] $late [$best getName] [expr {[control_mean_arrival $gated] - $mean}]]
  }
}

# clock levels on the routed top
# the hubs are balanced on estimated wires when the tree is built. on the routed and
# extracted route 14 the north station's registers came 45 ps after the mean of the
# top's registers at the slow corner and the east station's up to 38 ps before it, and
# the partitions' registers, whose clock pins the tree builder takes as plain sinks,
# 15 ps (west engines), 34 ps (east engines) and 24 ps (router) before it. at the
# final stage, on the wires extracted after detailed routing, waiting buffers are
# taken out of the hubs that come late and put in ahead of those that come early,
# until each hub's registers meet the top's mean, and then each partition's clock pin
# is held back by buffers until its registers meet it too: a partition's registers
# come at its pin's arrival plus the mean that its abstract states. the arrivals
# after the edits are predicted from the measured delay of a waiting buffer, since the
# edited nets get wires only when the round routes them.
proc partition_clock_mean {master} {
  set dirs [dict create d2d_engine $::env(ENGINE_LAYOUT) d2d_router $::env(ROUTER_LAYOUT)]
  set file [dict get $dirs $master]/abstract/${master}_slow.clock
  set in [open $file]
  set value ""
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*([0-9.]+)\s*$} $line -> value]} {
      break
    }
  }
  close $in
  if {$value eq ""} {
    error "no clock arrival in $file"
  }
  return $value
}

# the trunk buffer of a side that drives the side's tree
proc clock_hub_buffer {side} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_${side}_trunk* $name] || [string match clock_${side}_wait* $name]} {
      lappend chain $name
    }
  }
  foreach name $chain {
    if {![string match clock_${side}_trunk* $name]} {
      continue
    }
    set inst [$block findInst $name]
    set drives_chain 0
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $chain} {
        set drives_chain 1
      }
    }
    if {!$drives_chain} {
      return $inst
    }
  }
  error "no hub buffer on the $side trunk"
}

proc destroy_net_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# takes a buffer out, its loads onto its input net
proc bypass_clock_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[output_iterm $inst] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  destroy_net_wire $in_net
}

# the partitions' registers are aimed a little after the top's mean: an engine's
# cluster inputs keep only the top's 30 ps of the period outside the engine, and met
# setup by -0.6 to +2.6 ps at SS with the east engines 15 ps before the mean and the
# west ones 10 ps after it (route 16's trial), while every engine port met hold at FF
# by 12.5 ps or more and every engine output met setup by 93 ps or more. the
# prediction of the levels missed the east engines' by about 8 ps
set partition_clock_lag 10
proc balance_level_clocks {} {
  global clock_balance_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set all [dict get [::clock_arrival::sinks clk_core] slow]
  set total [dict size $all]
  set base [::clock_arrival::mean $all]

  # each hub's registers, and the delay of one waiting buffer
  set step 0.0
  set sides {north west east}
  foreach side $sides {
    set hub($side) [clock_hub_buffer $side]
    set registers [registers_below [[output_iterm $hub($side)] getNet]]
    set count($side) [llength $registers]
    set mean($side) [mean_arrival $registers]
    set shift($side) 0.0
    set waits($side) {}
    foreach inst [$block getInsts] {
      if {[string match clock_${side}_wait* [$inst getName]]} {
        lappend waits($side) $inst
      }
    }
    foreach inst $waits($side) {
      set delay [expr {[clock_arrival_at [$inst getName]/Y slow] - [clock_arrival_at [$inst getName]/A slow]}]
      set step [expr {max($step, $delay)}]
    }
    puts [format "clock levels: %s hub %s, %d registers at %.1f ps, %d waiting buffers" $side \
      [$hub($side) getName] $count($side) $mean($side) [llength $waits($side)]]
  }
  if {$step <= 0} {
    error "clock levels: no waiting buffer to measure"
  }

  # waiting buffers out of late hubs and into early ones, one at a time
  set removed {}
  set added {}
  set fixed {}
  for {set move 0} {$move < 12} {incr move} {
    set sum 0.0
    foreach side $sides {
      set sum [expr {$sum + $count($side) * $shift($side)}]
    }
    set target [expr {$base + $sum / $total}]
    set worst ""
    foreach side $sides {
      set off [expr {$mean($side) + $shift($side) - $target}]
      if {$side ni $fixed && abs($off) > $step / 2 && ($worst eq "" || abs($off) > abs($worst_off))} {
        set worst $side
        set worst_off $off
      }
    }
    if {$worst eq ""} {
      break
    }
    if {$worst_off > 0} {
      if {[llength $waits($worst)] == 0} {
        lappend fixed $worst
        continue
      }
      set waits($worst) [lassign $waits($worst) inst]
      lappend removed $inst
      set shift($worst) [expr {$shift($worst) - $step}]
    } else {
      lappend added $worst
      set shift($worst) [expr {$shift($worst) + $step}]
    }
  }
  set sum 0.0
  foreach side $sides {
    set sum [expr {$sum + $count($side) * $shift($side)}]
  }
  set target [expr {$base + $sum / $total}]

  # each partition's clock pin behind as many buffers as bring its registers nearest
  # the mean and partition_clock_lag after it
  set partition_buffers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst getName]/clk
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set side [clock_hub_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set inner [partition_clock_mean [[$inst getMaster] getName]]
    set off [expr {[clock_arrival_at $pin slow] + $shift($side) + $inner - $target}]
    set lag [expr {$off - $::partition_clock_lag}]
    set buffers [expr {$lag < 0 ? int(round(-$lag / $step)) : 0}]
    puts [format "clock levels: %s registers %.1f ps from the mean, %d buffers" [$inst getName] $off $buffers]
    for {set i 0} {$i < $buffers} {incr i} {
      lappend partition_buffers [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }

  # the edits
  foreach inst $removed {
    bypass_clock_buffer $inst
  }
  foreach side $added {
    lassign [$hub($side) getLocation] x y
    destroy_net_wire [[$hub($side) findITerm A] getNet]
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins [$hub($side) getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_${side}_wait -net_name clock_${side}_wait
  }
  foreach entry $partition_buffers {
    lassign $entry pin x y
    destroy_net_wire [[$block findITerm $pin] getNet]
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name clock_partition_wait -net_name clock_partition_wait
  }
  set text {}
  foreach side $sides {
    lappend text [format "%s %+.1f" $side $shift($side)]
  }
  puts [format "clock levels: %d waiting buffers out, %d in, %d before partitions (%.1f ps each); hubs %s; top mean %.1f ps predicted" \
    [llength $removed] [llength $added] [llength $partition_buffers] $step [join $text ", "] $target]
}

# final repair
# the hold margin that the partitions keep covers flat timing at the top; the top's own
# hold is judged as it stands. two rounds: the first round's clock levels move the
# hubs and partition pins by 25 to 75 ps and its hold repair then puts in some 3,000
# cells, and with one round the last route left the engines' scan outputs 34.6 ps
# short at SS (route 16's trial). an early route's second round had put 1,916 hold
# cells beside the north station and left 6,495 routing markers there; route 16's
# second round left none
set hold_margin 0
set final_repair_rounds 2
# hold buffers of earlier stages stood on the cluster outputs (three, 98 ps at SS, on
# clu3_out_tdata[320]) whose hold at FF met by 86 ps on the routed top of route 15
set final_surplus_hold_margin 5
# sign-off's extraction reads hold at FF up to 4.2 ps below the flow's on register
# inputs whose launch and capture clocks part five buffers before the registers (a
# status relay's scan path, QN to SI): after the rounds, each register
# input under 7 ps of hold at FF gets one delay cell by ECO
set final_hold_pad_margin 7
set final_hold_pad_cell BUFx2_ASAP7_75t_R
set final_hold_pad_limit 300
# a pad takes about 36 ps at SS: on the partitions of route 18, pads on six cluster
# input bits left them 20.7 ps short of setup. an end with less setup slack than this
# is left without one
set final_hold_pad_setup_reserve 45
# the cluster inputs miss setup at global route until the final stage sets the
# partitions' clock levels, and the repair stopped at them: route 16's trial left the
# ctl_phase output 67.8 ps short there and 47.5 ps at the end
set repair_close_reachable 1

# placement
set place_options {}
# at 0.7 the edge stations' rows were packed, and hold repair found no room for 139
# of its fixes beside them
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R
# the cluster outputs run from the engines' pins 18 um inside the die edge, behind
# the port buffer and a slew buffer, and miss setup at SS. placed as BUFx4 in SLVT,
# their buffers end resized to BUFx2 and BUFx3 again, but the final stage of route 15
# read -9.8 ps (TNS -169 ps) against -22.4 ps (TNS -585 ps) with the plain cell
set port_output_buffers {clu*_out_* BUFx4_ASAP7_75t_SL}
set place_setup_margin 0
set route_layer_adjustments {M2-M3 0.15 M4-M7 0.1}

# scan
# a chain must not end on the first stage of a reset synchronizer
set scan_chain_count 8
# the top's own chains follow the 32 of the engines and the 8 of the router
set scan_port_offset 40
set scan_order ring
set scan_strip_height 2.16
set scan_chain_end_exclude {*_sync*capture*}
# the divider and its clearing flops are clocked from the trunk's root
set scan_lead_regions {clock_root}
set scan_lead_delay_cell BUFx2_ASAP7_75t_R
set scan_lead_delay_count 24

set picture_resolution 0.2
