set platform $::env(FLOW_HOME)/platforms/asap7

# the session's settings live apart from the constraints' own variables
namespace eval flat {}
set flat::corner $::env(CORNER)
set flat::mode $::env(SIGNOFF_MODE)
set flat::reports $::env(REPORTS)
set flat::session ${flat::mode}_${flat::corner}
file mkdir ${flat::reports}

# result file: heading lines, figures, faults; exits 1 on any fault
proc write_result {heading figures faults} {
  set out [open $::env(RESULT) w]
  foreach line $heading {
    puts $out $line
  }
  foreach figure $figures {
    puts $out "FIGURE $figure"
  }
  foreach fault $faults {
    puts $out "FAULT $fault"
  }
  puts $out [expr {[llength $faults] ? "FAIL" : "PASS"}]
  close $out
  exit [expr {[llength $faults] ? 1 : 0}]
}

proc stop_session {fault} {
  write_result [list "mode $::flat::mode; corner $::flat::corner"] {} [list $fault]
}

# runs a command with its messages caught: the messages, or the session stops on an error
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop_session "$command failed: $error"
  }
  return $text
}

# sources: the design's top, notes, netlists of the levels, parasitics of the instances
# ("-" for the top itself)
set top ""
set notes {}
set netlists {}
set parasitics {}
if {![file exists $::env(SOURCES)]} {
  stop_session "no sources file $::env(SOURCES)"
}
set in [open $::env(SOURCES)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^top (\S+)$} $line -> name]} {
    set top $name
  } elseif {[regexp {^note (.*)$} $line -> note]} {
    lappend notes $note
  } elseif {[regexp {^netlist (\S+) (\S+)$} $line -> level file]} {
    lappend netlists $file
  } elseif {[regexp {^parasitics (\S+) (\S+)$} $line -> instance file]} {
    lappend parasitics $instance $file
  } elseif {$line ne ""} {
    close $in
    stop_session "unread line in $::env(SOURCES): $line"
  }
}
close $in
if {$top eq ""} {
  stop_session "$::env(SOURCES) names no top"
}
foreach file [concat $netlists [dict values $parasitics] [list $::env(SDC)]] {
  if {![file exists $file]} {
    stop_session "missing input $file"
  }
}
set flat::heading [list "mode ${flat::mode}; corner ${flat::corner}; clocks $::env(CLOCKS)"]
if {[info exists ::env(RUN_LABEL)]} {
  lappend flat::heading "run: $::env(RUN_LABEL)"
}
foreach note $notes {
  lappend flat::heading "source: $note"
}
set flat::load_faults {}

# cell libraries first, since the first file sets the time unit
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${flat::corner}_nldm_*]] 0]
  }
}
set flat::srams {fakeram_256x128 fakeregfile_64x64}
foreach sram ${flat::srams} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# every level as its own netlist, the partitions under their instances
foreach netlist $netlists {
  captured [list read_verilog $netlist]
}
set text [captured [list link_design $top]]
if {[get_cells -quiet *] eq ""} {
  stop_session "the netlists do not link: $text"
}

# a module that no netlist or library defines becomes an empty box and is not timed;
# only the physical cells (taps, fillers, decaps) may be such boxes
set boxes [dict create]
foreach {match module} [regexp -all -inline {module (\S+) not found} $text] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    dict incr boxes $module
  }
}
dict for {module count} $boxes {
  lappend flat::load_faults "$module is not defined and stands as an empty box ($count instances)"
}

# parasitics: a reader message means that a file and its netlist do not match
set spef_report [open ${flat::reports}/parasitics_${flat::session}.rpt w]
dict for {instance file} $parasitics {
  if {$instance eq "-"} {
    set text [captured [list read_spef $file]]
  } else {
    set text [captured [list read_spef -path $instance $file]]
  }
  set messages [regexp -all -inline -line {^Warning.*$|^Error.*$} $text]
  puts $spef_report "$instance $file: [llength $messages] messages, the first 100:"
  foreach message [lrange $messages 0 99] {
    puts $spef_report "  $message"
  }
  if {[llength $messages]} {
    lappend flat::load_faults "$file under $instance does not match its netlist: [llength $messages] reader messages"
  }
}
# annotation: a driver without parasitics counts where its net has loads, and a load
# left out of its driver's parasitics where both stand in one level. the timer joins
# the two levels' parasitics of a net that crosses a partition edge at the partition
# pin, yet its report lists the loads beyond that pin as unannotated.
proc level_of {pin} {
  if {[regexp {^([^/]+)/} $pin -> instance] && $instance in $::partitions} {
    return $instance
  }
  return top
}
set partitions [lmap cell [get_cells -quiet -filter "is_hierarchical == 1" *] {get_full_name $cell}]
if {[dict size $parasitics]} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  puts $spef_report "the annotation report, its first 1000 lines:"
  puts $spef_report [join [lrange [split $text "\n"] 0 999] "\n"]
  set section ""
  set found [dict create]
  set counts [dict create loaded_drivers 0 inner_loads 0 edge_loads 0]
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
      set section [expr {$partly eq "" ? "drivers" : "loads"}]
      dict set found $section $count
    } elseif {$section eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        dict incr counts loaded_drivers
      }
    } elseif {$section eq "loads" && [regexp {^ (\S+)$} $line -> name]} {
      set driver $name
    } elseif {$section eq "loads" && [regexp {^  (\S+)$} $line -> load]} {
      dict incr counts [expr {[level_of $driver] eq [level_of $load] ? "inner_loads" : "edge_loads"}]
    } elseif {$line ne ""} {
      lappend flat::load_faults "unread line in the annotation report: $line"
      break
    }
  }
  foreach section {drivers loads} {
    if {![dict exists $found $section]} {
      lappend flat::load_faults "the annotation report gives no count of unannotated $section"
    }
  }
  lappend flat::heading "parasitics: [dict get $counts edge_loads] loads across a partition edge, reached\
    through the partition pin"
  if {[dict get $counts loaded_drivers]} {
    lappend flat::load_faults "[dict get $counts loaded_drivers] drivers of loaded nets have no parasitics"
  }
  if {[dict get $counts inner_loads]} {
    lappend flat::load_faults "[dict get $counts inner_loads] loads are missing from their driver's parasitics in the same level"
  }
}
close $spef_report

# the constraints measure the mean clock arrival once the tree counts as built
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
puts [captured [list read_sdc $::env(SDC)]]
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# the SRAM views are typical only
foreach sram ${flat::srams} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# timing figures of a design with empty boxes or unmatched parasitics would mislead
if {[llength ${flat::load_faults}]} {
  write_result ${flat::heading} {} ${flat::load_faults}
}
