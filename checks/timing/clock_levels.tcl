source [file join [file dirname [info script]] load_flat.tcl]

set out [open $::env(RESULT) w]
puts $out "parasitics: $::env(PARASITICS); corner $corner"
set faults {}
if {$::env(CLOCKS) ne "propagated"} {
  lappend faults "the clock trees are not built, so no latency can be measured"
}

# a built tree feeds each register from a buffer of its own cluster, so a clock net that
# reaches more registers than this has no tree below it
set tree_fanout_limit 64
set fanout [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
set widest 0
dict for {net count} $fanout {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
puts $out "FIGURE register_clock_nets [dict size $fanout]"
if {$widest > $tree_fanout_limit} {
  lappend faults "no clock tree: $widest_net reaches $widest register clock pins"
}

# latency and skew over the registers of every level together, which a sign-off of one
# level cannot see; the report names the registers with the earliest and latest clock
sta::redirect_string_begin
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
set text [sta::redirect_string_end]
set clock ""
set latency [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^(\s*)(-?[\d.]+)\s+network latency (\S+)} $line -> indent value pin]} {
    set key [expr {[string length $indent] < 8 ? "earliest" : "latest"}]
    if {![dict exists $latency $clock $key] || ($key eq "earliest" && $value < [lindex [dict get $latency $clock $key] 0])
        || ($key eq "latest" && $value > [lindex [dict get $latency $clock $key] 0])} {
      dict set latency $clock $key [list $value $pin]
    }
  }
  if {[regexp {(-?[\d.]+)\s+setup skew} $line -> skew]} {
    puts $out "FIGURE ${clock}_setup_skew_ps $skew"
  }
}
foreach clock {clk_core clk_ctl} {
  if {![dict exists $latency $clock earliest] || ![dict exists $latency $clock latest]} {
    lappend faults "no latency reported for $clock"
    continue
  }
  lassign [dict get $latency $clock earliest] earliest early_pin
  lassign [dict get $latency $clock latest] latest late_pin
  puts $out "FIGURE ${clock}_latency_min_ps $earliest at $early_pin"
  puts $out "FIGURE ${clock}_latency_max_ps $latest at $late_pin"
  puts $out "FIGURE ${clock}_spread_ps [format %.1f [expr {$latest - $earliest}]]"
}
foreach fault $faults {
  puts $out "FAULT $fault"
}
puts $out [expr {[llength $faults] ? "FAIL" : "PASS"}]
close $out
exit [expr {[llength $faults] ? 1 : 0}]
