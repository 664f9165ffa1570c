# chains by location
# in a partition the flops are cut into equal horizontal bands, one chain each, and
# every band is walked as a serpentine of strips one row group high. the top's own
# flops stand in the strips and channels around the partitions, so there each chain
# takes an equal arc of them, in order of their angle about the die centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists scan_lead_regions]} {
  set scan_lead_regions {}
}
# flops of a lead region that the tree clocks with the rest (names by pattern)
if {![info exists scan_lead_exclude]} {
  set scan_lead_exclude {}
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

if {$scan_order eq "ring"} {
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend keyed [list $inst 0 [expr {atan2($y - $centre_y, $x - $centre_x)}]]
  }
  set keyed [lsort -real -index 2 $keyed]
} else {
  set strip [expr {int($scan_strip_height * $dbu)}]
  set keyed {}
  foreach flop [lsort -integer -index 2 $flops] {
    lassign $flop inst x y
    lappend keyed [list $inst $y $x]
  }
}

proc scan_end_excluded {inst} {
  foreach pattern $::scan_chain_end_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# within a chain's arc the flops are taken nearest first. the arc of a channel that
# runs outwards from the die centre holds flops of nearly one angle at every distance,
# so in angle order its chain crossed the channel back and forth (156 scan wires
# across one cut of the west channel, against 850 wires of the function there)
proc scan_port_point {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_order {insts start} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[flop_point $inst]]
  }
  if {$start eq {}} {
    set start [lrange [lindex $left 0] 1 2]
  }
  lassign $start x y
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return [untangle $order]
}

# two-opt moves within a window: a reversed stretch that shortens the chain is kept.
# the nearest-first walk leaves crossings where it turns back for flops that it passed
proc untangle {order} {
  set count [llength $order]
  set xs {}
  set ys {}
  foreach inst $order {
    lassign [flop_point $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set window 120
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [expr {$i + 1}]
      set last [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set before [expr {abs([lindex $xs $i] - [lindex $xs $a]) + abs([lindex $ys $i] - [lindex $ys $a])}]
        set after [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j])}]
        if {$j < $count - 1} {
          set b [expr {$j + 1}]
          set before [expr {$before + abs([lindex $xs $j] - [lindex $xs $b]) + abs([lindex $ys $j] - [lindex $ys $b])}]
          set after [expr {$after + abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
        }
        if {$after < $before} {
          set order [lreplace $order $a $j {*}[lreverse [lrange $order $a $j]]]
          set xs [lreplace $xs $a $j {*}[lreverse [lrange $xs $a $j]]]
          set ys [lreplace $ys $a $j {*}[lreverse [lrange $ys $a $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

set scan_en [$block findNet scan_en]
set chains {}
set lead_ends [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set part [lrange $keyed $first $last]
  if {$scan_order ne "ring"} {
    set base [lindex $part 0 1]
    set serpentine {}
    foreach flop $part {
      lassign $flop inst y x
      set row [expr {($y - $base) / $strip}]
      lappend serpentine [list $inst $row [expr {$row % 2 == 0 ? $x : -$x}]]
    }
    set part [lsort -integer -index 1 [lsort -integer -index 2 $serpentine]]
  }

  # falling-edge flops lead their chain, so that no bit passes two flops in one cycle
  set falling {}
  set rising {}
  foreach flop $part {
    set inst [lindex $flop 0]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  if {$scan_order eq "ring"} {
    set start [scan_port_point $block "scan_in\[[expr {$scan_port_offset + $chain}]\]"]
    set falling [nearest_order $falling $start]
    set rising [nearest_order $rising $start]
  }

  # flops of a region clocked ahead of the tree lead their chain: behind a late
  # flop one missed setup by the whole lead, while ahead of one it needs hold cells
  set leading {}
  set following {}
  foreach inst $rising {
    set region [$inst getRegion]
    set excluded 0
    foreach pattern $scan_lead_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$region ne "NULL" && [$region getName] in $scan_lead_regions && !$excluded} {
      lappend leading $inst
    } else {
      lappend following $inst
    }
  }
  # the chain's first flop is a port register of scan_in, which sign-off holds to the
  # clock's mean arrival; on route 15 the control reset synchronizer's second stage led
  # its chain 387 ps ahead of the mean. so the tree's flop nearest the leading ones goes
  # ahead of them
  if {[llength $leading] && [llength $following]} {
    lassign [flop_point [lindex $leading 0]] lead_x lead_y
    set head {}
    set head_distance -1
    foreach inst $following {
      lassign [flop_point $inst] x y
      set distance [expr {abs($x - $lead_x) + abs($y - $lead_y)}]
      if {$head_distance < 0 || $distance < $head_distance} {
        set head $inst
        set head_distance $distance
      }
    }
    set following [lsearch -all -inline -not -exact $following $head]
    set order [concat $falling [list $head] $leading $following]
    dict set lead_ends $chain [lindex $following 0]
  } else {
    set order [concat $falling $leading $following]
  }

  # a chain must not end on the first stage of a synchronizer
  if {[scan_end_excluded [lindex $order end]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $order $i]
      if {![scan_end_excluded $candidate]} {
        set order [linsert [lreplace $order $i $i] end $candidate]
        break
      }
    }
  }
  lappend chains $order
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the scan outputs leave synthesis tied low, through a port buffer or straight from
# a tie cell. the chain's last QN takes the buffer's input, or the port itself.
proc scan_drive_output {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
        $input disconnect
        $input connect $net
        return
      }
    }
    $bterm disconnect
    if {[llength [$port_net getITerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
  $bterm connect $net
}

# the bit from the last of the early flops to the first of the others must wait for the
# later clock (about 590 ps at the slow corner in the top): a chain of buffers beside
# the later flop, which hold repair then trims, since in the north strip's packed rows it
# could not place them itself (-446 ps left after global routing)
proc scan_delay_chain {block net inst port} {
  set master [[ord::get_db] findMaster $::scan_lead_delay_cell]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $::scan_lead_delay_count} {incr index} {
    set buffer [odb::dbInst_create $block $master "scan_lead_delay_${port}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_lead_delay_${port}_${index}_out"]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

set report [open $report_dir/scan_chains.rpt w]
set chain 0
foreach order $chains {
  set port [expr {$scan_port_offset + $chain}]
  set net [scan_port_net $block "scan_in\[$port\]"]
  foreach inst $order {
    if {[dict exists $lead_ends $chain] && [dict get $lead_ends $chain] eq $inst} {
      set net [scan_delay_chain $block $net $inst $port]
    }
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_en
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  scan_drive_output $block "scan_out\[$port\]" $net
  puts $report "chain $port flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  incr chain
}
close $report

remove_unloaded_ties
puts "scan stitch: $flop_count flops in $scan_chain_count chains"
