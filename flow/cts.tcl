source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

# tree settings
# super-low-threshold buffers keep the insertion delay short, since every port path
# pays the 5% derates on it twice (the router's tree took 366 to 387 ps in LVT); the
# leaves behind each clock gate (up to 512 flops on one gate) are clustered by count
# and span.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_macro_buffer BUFx4_ASAP7_75t_SL
# the first buffer of each macro chain drives the wire from the tree to the macro
set cts_macro_start_buffer BUFx12f_ASAP7_75t_SL
# the wire from a tree buffer to an SRAM clock pin (25 fF) and one buffer took up to
# 160 ps at the router's SRAMs, so the macro chains start at least 180 ps early
set cts_macro_lead 180
set cts_max_skew 30
set cts_cluster_size 24
set cts_cluster_diameter 40

load_corner_stage place

# macro clock pins
# the tree builder would give the SRAMs a tree of their own, clocked well before the
# registers. their clock pins leave the clock net while the tree is built. each then
# hangs on the nearest inner buffer of its branch of the tree that is far enough
# ahead of the registers' mean arrival, behind a chain of buffers that brings it to
# that mean. the registers' own leaf buffers may lie over 100 um away. the chain's
# first two buffers stand beside the inner buffer, so that the tree's net takes one
# small pin and no long wire: with that wire on the inner buffers' nets, the router's
# north and south SRAMs made the registers below those buffers 50 to 80 ps late
# (route 17), and the engine's SRAMs made its whole tree 53 ps later. the rest of the
# chain stands beside the pin.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $cts_macro_chain_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

proc is_tree_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

# buffers below a clock net, through buffers alone, that drive other buffers
proc inner_buffers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_buffer $inst]} {
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [is_tree_buffer [$load getInst]]} {
          lappend found $inst
          break
        }
      }
      lappend queue $out
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc hang_macro_clock_pins {pins buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set target [mean_clock_arrival clk_core slow]
  set arrivals {}
  set names {}
  set starts {}
  foreach pin $pins {
    lassign $pin iterm net_name
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach inst [inner_buffers_below [$block findNet $net_name]] {
      if {![dict exists $arrivals $inst]} {
        set out [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
        dict set arrivals $inst [clock_arrival_at $out slow]
      }
      if {[dict get $arrivals $inst] > $target - $::cts_macro_lead} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    $iterm connect [output_net $best]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set names $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lassign [$best getLocation] bx by
    dict set starts $name [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
  }

  # each chain starts beside the inner buffer with a small buffer, whose input is the
  # only load that the tree's net takes, and a strong one that drives the wire to a
  # buffer beside the macro's pin (a pin driven over 150 um of wire read up to 256 ps
  # on that wire alone). then a buffer at a time goes in beside the pin, until the pin
  # is within 10 ps of the mean. each new buffer goes between the pin and the last one.
  set pending [dict keys $names]
  set count 0
  while {[llength $pending] && $count < 16} {
    foreach name $pending {
      set location [dict get [expr {$count < 2 ? $starts : $names}] $name]
      set cell [expr {$count == 1 ? $::cts_macro_start_buffer : $buffer_cell}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location $location -buffer_name macro_clkbuf -net_name macro_clknet
    }
    incr count
    if {$count < 3} {
      continue
    }
    estimate_parasitics -placement
    set early {}
    foreach name $pending {
      set at_pin [clock_arrival_at $name slow]
      if {$target - $at_pin > 10} {
        lappend early $name
      } else {
        puts [format "%s: %.1f ps behind %d buffers, registers at %.1f ps" $name $at_pin $count $target]
      }
    }
    set pending $early
  }
}

# clock tree
# a level that draws its own trunk (build_clock_trunk in its configuration) has the
# tree builder build only below the trunk's hubs, and then balances the hubs
set cts_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter]
if {[llength [info procs build_clock_trunk]]} {
  # the trees behind the clock gates first, so that the hubs' trees take their
  # latency into account
  set tree_nets [build_clock_trunk]
  clock_tree_synthesis {*}$cts_options -clk_nets [dict get $tree_nets gated]
  clock_tree_synthesis {*}$cts_options -clk_nets [dict get $tree_nets hubs]
  set ::clock_tree_built 1
  read_tree_constraints
  balance_clock_hubs
  if {[llength [info procs advance_control_gates]]} {
    advance_control_gates
  }
  time_clock_divider
  if {[llength [info procs delay_phase_stages]]} {
    delay_phase_stages
  }
} else {
  clock_tree_synthesis {*}$cts_options
  set ::clock_tree_built 1
}
if {[llength $macro_clock_pins]} {
  hang_macro_clock_pins $macro_clock_pins $cts_macro_buffer
}
detailed_placement

# port budgets follow the tree's mean arrival
estimate_parasitics -placement
read_tree_constraints
report_corner_timing cts_built

# setup, then hold at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_corner_timing cts
report_path_causes $report_dir/cts.failing.tsv
report_area_summary cts
save_stage cts
