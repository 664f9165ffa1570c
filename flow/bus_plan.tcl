source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

# the routed top's buses, segment by segment: the worst slack at each segment's ends,
# the nets back from those ends through buffers and inverters to their drivers, the
# repeaters on them, and the registers, ports and partition pins that drive them.
# flow/bus_plan.py turns the table into the bus plan.
load_corner_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(BUS_TABLE)].spef
write_spef $spef
read_spef $spef

# bus, segment, end pins (ports or instance pins)
set buses {}
foreach side {w e n s} {
  set port [dict get {w west e east n north s south} $side]
  lappend buses [list "$port receive flits" "die pins to the station" "u_station_$side.u_rx_data.data_out*/D"]
  lappend buses [list "$port receive flits" "station to the router" "u_router/d2d_${side}_rx_flit*"]
  lappend buses [list "$port transmit flits" "router to the station" "u_station_$side.u_tx_data.data_out*/D"]
  lappend buses [list "$port transmit flits" "station to the die pins" "d2d_${side}_tx_flit*"]
  lappend buses [list "$port receive acks" "die pins to the station" "u_station_$side.u_rx_ack.data_out*/D"]
  lappend buses [list "$port receive acks" "station to the router" "u_router/d2d_${side}_rx_ack*"]
  lappend buses [list "$port transmit acks" "router to the station" "u_station_$side.u_tx_ack.data_out*/D"]
  lappend buses [list "$port transmit acks" "station to the die pins" "d2d_${side}_tx_ack*"]
}
foreach engine {0 1 2 3} {
  lappend buses [list "cluster $engine in" "die pins to the engine" "u_eng$engine/clu_in_*"]
  lappend buses [list "cluster $engine out" "engine to the die pins" "clu${engine}_out_*"]
  lappend buses [list "engine $engine to router" "flits and acks" "u_router/eng${engine}_in_*"]
  lappend buses [list "router to engine $engine" "flits and acks" "u_eng$engine/r2e_*"]
  lappend buses [list "configuration of engine $engine" "relay bank to the engine" "u_eng$engine/cfg_* u_eng$engine/tick"]
  lappend buses [list "status of engine $engine" "engine to the relay bank" "u_status_relay_eng$engine.status_held*/D"]
}

proc end_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[string first / $pattern] < 0} {
      set found [get_ports -quiet $pattern]
    } else {
      set found [get_pins -quiet $pattern]
    }
    if {![llength $found]} {
      error "bus plan: $pattern matches nothing"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc worst_slack {pins delay scene} {
  set paths [find_timing_paths -to $pins -path_delay $delay -scene $scene -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "unconstrained"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# the net on a pin of the database, from a port or an instance pin
proc db_net {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [[$block findBTerm $name] getNet]
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  return [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_label {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set pin [[$iterm getMTerm] getName]
    regsub {\[.*} $pin {} pin
    return "$name/$pin"
  }
  regsub {\\?\[.*} $name {} name
  regsub {\$.*} $name {} name
  return $name
}

set out [open $::env(BUS_TABLE) w]
puts $out "bus\tsegment\tend_pins\tends\tsetup_ps\thold_ps\trepeaters\tdrivers\tnets"
foreach bus $buses {
  lassign $bus name segment patterns
  set pins [end_pins $patterns]
  set setup [worst_slack $pins max slow]
  set hold [worst_slack $pins min fast]
  set nets [dict create]
  set drivers [dict create]
  set repeaters 0
  set queue {}
  foreach pin $pins {
    set net [db_net $pin]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    if {[llength [$net getBTerms]] && [net_driver $net] eq "NULL"} {
      dict set drivers [[lindex [$net getBTerms] 0] getName] 1
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr repeaters
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    } elseif {[string match _* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      # unnamed logic (a reset gate, a multiplexer) is looked through to the
      # registers and pins that feed it, leaving out broadcast nets such as a reset
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" \
            && [llength [[$input getNet] getITerms]] <= 8} {
          lappend queue [$input getNet]
        }
      }
    } else {
      dict set drivers [driver_label $driver] 1
    }
  }
  set driver_names [lsort [dict keys $drivers]]
  regsub -all {\[[0-9]+\]} $driver_names {} driver_names
  puts $out [join [list $name $segment $patterns [llength $pins] $setup $hold $repeaters \
    [join [lsort -unique $driver_names] " "] [join [dict keys $nets] " "]] "\t"]
}
close $out
puts "bus plan table: $::env(BUS_TABLE)"
