set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set limit_pct 15.0
set least_annotated_pct 95.0
set faults {}
set out [open $::env(RESULT) w]
puts $out "corner $corner; parasitics: pin loads only; windows $::env(WINDOWS_NS) ns"

# cell libraries first, since the first file sets the time unit
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
  }
}
foreach sram {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# standard-cell power of one window: the total less the SRAMs, partitions and pads
proc window_power {saif window_ns scope} {
  global faults out
  if {![file exists $saif]} {
    lappend faults "no activity file $saif"
    return 0.0
  }

  # the run must have stopped at the window's end
  set in [open $saif]
  set header [read $in 2000]
  close $in
  set units {fs 1e-6 ps 1e-3 ns 1.0}
  if {![regexp {\(TIMESCALE (\d+) (fs|ps|ns)\)} $header -> scale unit]
      || ![regexp {\(DURATION (\d+)\)} $header -> duration]} {
    lappend faults "no TIMESCALE or DURATION in $saif"
    return 0.0
  }
  set length [expr {$duration * $scale * [dict get $units $unit]}]
  if {abs($length - $window_ns) > 0.01 * $window_ns} {
    lappend faults "$saif covers [format %.1f $length] ns, the window is $window_ns ns"
  }

  read_saif -scope $scope $saif
  sta::redirect_string_begin
  report_activity_annotation
  report_power -digits 6
  set text [sta::redirect_string_end]
  set rows [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set rows $group $total
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $rows $group]} {
      lappend faults "no $group row in the power report of $scope"
      return 0.0
    }
  }

  # pins by source of their activity
  set counts [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\w+)\s+(\d+)\s*$} $line -> kind count]} {
      dict set counts $kind $count
    }
  }
  if {![dict exists $counts saif]} {
    lappend faults "no annotation count for $scope from $saif"
  } else {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set annotated [expr {100.0 * [dict get $counts saif] / max(1, $total)}]
    puts $out "FIGURE annotated_pct_[file rootname [file tail $saif]]_$scope [format %.1f $annotated]"
    if {$annotated < $::least_annotated_pct} {
      lappend faults "only [format %.1f $annotated]% of the pins of $scope have activity from $saif"
    }
  }
  return [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
}

# Each level is priced alone, every partition copy with its own activity, as the levels
# are signed off. The top sees the partitions through their timing views, which count
# as macros there.
lassign $::env(WINDOWS_NS) idle_ns load_ns
set idle 0.0
set load 0.0
foreach {level netlist sdc instances} $::env(LEVELS) {
  if {$level eq "d2d_top"} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty $lib
    }
  }
  read_verilog $netlist
  link_design $level
  read_sdc $sdc
  foreach instance $instances {
    set scope [expr {$instance eq "-" ? $::env(SCOPE) : "$::env(SCOPE)/$instance"}]
    set idle_part [window_power $::env(IDLE_SAIF) $idle_ns $scope]
    set load_part [window_power $::env(LOAD_SAIF) $load_ns $scope]
    puts $out "FIGURE idle_mw_$scope [format %.3f [expr {$idle_part * 1e3}]]"
    puts $out "FIGURE load_mw_$scope [format %.3f [expr {$load_part * 1e3}]]"
    set idle [expr {$idle + $idle_part}]
    set load [expr {$load + $load_part}]
  }
}

puts $out "FIGURE idle_cell_power_mw [format %.3f [expr {$idle * 1e3}]]"
puts $out "FIGURE load_cell_power_mw [format %.3f [expr {$load * 1e3}]]"
if {$load <= 0} {
  lappend faults "no full-load power"
} else {
  set ratio [expr {100.0 * $idle / $load}]
  puts $out "FIGURE idle_to_load_pct [format %.2f $ratio]"
  if {$ratio > $limit_pct} {
    lappend faults "idle power is [format %.2f $ratio]% of full load, the limit is $limit_pct%"
  }
}
foreach fault $faults {
  puts $out "FAULT $fault"
}
puts $out [expr {[llength $faults] ? "FAIL" : "PASS"}]
close $out
exit [expr {[llength $faults] ? 1 : 0}]
