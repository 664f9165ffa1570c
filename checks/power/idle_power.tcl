set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set limit_pct 15.0
set least_annotated_pct 95.0
set faults {}

# PART=1 prices its levels, in the windows that PRICE_WINDOWS names (default: both),
# and leaves the sum to a later session, which PARTS (the result files of such sessions)
# names
set part [info exists ::env(PART)]
set price_windows [expr {[info exists ::env(PRICE_WINDOWS)] ? $::env(PRICE_WINDOWS) : {idle load}}]
set parts [expr {[info exists ::env(PARTS)] ? $::env(PARTS) : {}}]
set out [open $::env(RESULT) w]
puts $out "corner $corner; windows $::env(WINDOWS_NS) ns"

# cell libraries first, since the first file sets the time unit
proc read_cell_libraries {} {
  global platform corner
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
    }
  }
  foreach sram {fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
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

proc written {file} {
  clock format [file mtime $file] -format "%Y-%m-%d %H:%M UTC" -gmt 1
}

# parasitics of one level: a reader error, or a driver of a loaded net without
# parasitics, means that they are not this netlist's
proc read_level_parasitics {level file} {
  global faults
  sta::redirect_string_begin
  set failed [catch {read_spef $file} message]
  set text [sta::redirect_string_end]
  set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$failed} {
    lappend faults "$file of $level could not be read: $message"
    return
  }
  if {[llength $messages]} {
    lappend faults "$file of $level does not match its netlist: [lindex $messages 0] ([llength $messages] messages)"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    lappend faults "no annotation count for $file of $level"
    return
  }
  set loaded 0
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
      }
    }
  }
  puts $::out "FIGURE unannotated_loaded_drivers_$level $loaded"
  if {$loaded} {
    lappend faults "$loaded drivers of loaded nets in $level have no parasitics in $file"
  }
}

# Each level is priced alone, every partition copy with its own activity, as the levels
# are signed off. The top sees the partitions through their timing views, which count
# as macros there.
lassign $::env(WINDOWS_NS) idle_ns load_ns
set idle_mw [dict create]
set load_mw [dict create]
if {[llength $parts] == 0} {
  read_cell_libraries
}
foreach {level netlist parasitics sdc instances} [expr {[llength $parts] ? {} : $::env(LEVELS)}] {
  set inputs [list $netlist $sdc]
  if {$parasitics ne "-"} {
    lappend inputs $parasitics
  }
  if {$level eq "d2d_top"} {
    lappend inputs {*}$::env(BLOCK_LIBS)
  }
  set missing {}
  foreach input $inputs {
    if {![file exists $input]} {
      lappend missing $input
    }
  }
  if {[llength $missing]} {
    lappend faults "no [join $missing {, no }] for $level"
    continue
  }

  if {$level eq "d2d_top"} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty $lib
      puts $out "$level: partition view $lib ([written $lib])"
    }
  }
  read_verilog $netlist
  link_design $level
  read_sdc $sdc
  if {$parasitics eq "-"} {
    puts $out "$level: $netlist ([written $netlist]), pin loads only"
  } else {
    puts $out "$level: $netlist ([written $netlist]), parasitics $parasitics ([written $parasitics])"
    read_level_parasitics $level $parasitics
  }
  foreach instance $instances {
    set scope [expr {$instance eq "-" ? $::env(SCOPE) : "$::env(SCOPE)/$instance"}]
    foreach window $price_windows {
      set saif $::env([string toupper $window]_SAIF)
      set mw [format %.3f [expr {[window_power $saif [set ${window}_ns] $scope] * 1e3}]]
      dict set ${window}_mw $scope $mw
      puts $out "FIGURE ${window}_mw_$scope $mw"
    }
  }
}

# the figures and faults of the part sessions
foreach file $parts {
  if {![file exists $file]} {
    lappend faults "no result $file"
    continue
  }
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  if {[lindex $lines end] ne "PART"} {
    lappend faults "$file ends before its last line"
  }
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^FIGURE (idle|load)_mw_(\S+) (\S+)$} $line -> window scope value]} {
      dict set ${window}_mw $scope $value
      puts $out $line
    } elseif {[regexp {^FAULT (.*)$} $line -> fault]} {
      lappend faults $fault
    } elseif {![string match "corner *" $line]} {
      puts $out $line
    }
  }
}

if {$part} {
  foreach fault $faults {
    puts $out "FAULT $fault"
  }
  puts $out PART
  close $out
  exit 0
}

# every partition copy and the top count once
set idle 0.0
set load 0.0
set missing {}
foreach {level netlist parasitics sdc instances} $::env(LEVELS) {
  foreach instance $instances {
    set scope [expr {$instance eq "-" ? $::env(SCOPE) : "$::env(SCOPE)/$instance"}]
    if {![dict exists $idle_mw $scope] || ![dict exists $load_mw $scope]} {
      lappend missing $scope
      continue
    }
    set idle [expr {$idle + [dict get $idle_mw $scope]}]
    set load [expr {$load + [dict get $load_mw $scope]}]
  }
}
puts $out "FIGURE idle_cell_power_mw [format %.3f $idle]"
puts $out "FIGURE load_cell_power_mw [format %.3f $load]"
if {[llength $missing]} {
  lappend faults "no power of [join $missing {, }], so no ratio"
} elseif {$load <= 0} {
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
