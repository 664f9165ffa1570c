source [file join [file dirname [info script]] load_flat.tcl]

set figures {}
set faults {}
if {$::env(CLOCKS) ne "propagated"} {
  lappend faults "the clock trees are not built, so no latency can be measured"
}

# a built tree feeds each register from a buffer of its own cluster, so a clock net that
# reaches more registers than this has no tree below it
set tree_fanout_limit 64

# registers: edge-triggered cells other than the SRAMs, by partition instance or the top
set partitions [lmap cell [get_cells -filter "is_hierarchical == 1" *] {get_full_name $cell}]
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    continue
  }
  set owner top
  regexp {^([^/]+)/} [get_full_name $pin] -> owner
  if {$owner ni $partitions} {
    set owner top
  }
  dict lappend registers $owner $pin
}

# the edge at which a cell's register takes its data, from its clock-to-output arc
proc active_edge {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[info exists ::active_edges($cell)]} {
    return $::active_edges($cell)
  }
  set edge ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set ::active_edges($cell) $edge
  return $edge
}

# insertion delay of each register: midway between its early and late clock arrival,
# less the time of the clock edge
set fanout [dict create]
set latencies [dict create]
set unclocked 0
foreach {owner pins} $registers {
  foreach pin $pins {
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
    set clocks [get_property $pin clocks]
    set edge [active_edge $pin]
    if {[llength $clocks] != 1 || $edge eq ""} {
      incr unclocked
      continue
    }
    set clock [lindex $clocks 0]
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    dict lappend latencies [list $owner [get_name $clock]] [expr {($early + $late) / 2 - $edge_time}]
  }
}
set widest 0
dict for {net count} $fanout {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
lappend figures "register_clock_nets_${flat::session} [dict size $fanout]"
if {$widest > $tree_fanout_limit} {
  lappend faults "no clock tree: $widest_net reaches $widest register clock pins"
}
if {$unclocked} {
  lappend faults "$unclocked registers are reached by no clock or by several, or have no clock-to-output arc"
}

# each level's registers on each clock, and the offset of each partition's mean from
# the mean of the top's own registers on the same clock
set means [dict create]
foreach owner [concat top $partitions] {
  if {![dict exists $registers $owner]} {
    lappend faults "$owner has no registers"
  }
}
dict for {key values} $latencies {
  lassign $key owner clock
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $owner $mean
  set name ${owner}_${clock}
  lappend figures "${name}_registers [llength $values]"
  lappend figures "${name}_insertion_min_ps_${flat::corner} [format %.1f $low]"
  lappend figures "${name}_insertion_mean_ps_${flat::corner} [format %.1f $mean]"
  lappend figures "${name}_insertion_max_ps_${flat::corner} [format %.1f $high]"
}
dict for {clock owners} $means {
  if {![dict exists $owners top]} {
    continue
  }
  dict for {owner mean} $owners {
    if {$owner ne "top"} {
      lappend figures "${owner}_${clock}_offset_from_top_ps_${flat::corner} [format %.1f [expr {$mean - [dict get $owners top]}]]"
    }
  }
}

# spread over the registers of every level on each clock, and the worst skew between
# registers that share a path
dict for {clock owners} $means {
  set values {}
  dict for {key list} $latencies {
    if {[lindex $key 1] eq $clock} {
      lappend values {*}$list
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  lappend figures "${clock}_spread_ps_${flat::corner} [format %.1f $spread]"
}
foreach kind {setup hold} {
  set skew [sta::time_sta_ui [sta::worst_clk_skew_cmd $kind 0]]
  lappend figures "worst_${kind}_skew_ps_${flat::corner} [format %.1f $skew]"
}
report_clock_skew -setup -digits 1 > ${flat::reports}/clock_skew_${flat::session}.rpt
report_clock_skew -hold -digits 1 >> ${flat::reports}/clock_skew_${flat::session}.rpt
report_clock_latency -digits 1 > ${flat::reports}/clock_latency_${flat::session}.rpt

write_result ${flat::heading} $figures $faults
