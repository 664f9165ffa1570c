# worst path causes
# the router's own report names, for each failing register or port, whether logic,
# wire or clock skew takes the time.
proc report_path_causes {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}


# routing markers
# mends what detailed routing left and stops on any that remain
# a further detailed_route call goes on from the wires left, so a knot that the windows
# could not open gets one more pass before the stage stops
proc mend_routing_markers {{route_options {}}} {
  set left [finish_route -verbose]
  puts "routing markers left: $left"
  if {$left > 0 && [llength $route_options]} {
    detailed_route {*}$route_options
    set left [finish_route -verbose]
    puts "routing markers left after a further pass: $left"
  }
  if {$left > 0} {
    error "$left routing markers remain after detailed routing"
  }
}

# opens and dangling wires, by metal
proc check_routed_wiring {} {
  set faults [check_wiring]
  puts "wiring faults: $faults"
  if {$faults > 0} {
    error "$faults wiring faults"
  }
}

# layout stream
# the cells' layouts from the kit, the level's hardened blocks from their own streams;
# the SRAM macros have no layout in the kit
proc write_level_gds {file} {
  set cells [glob $::platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
  set blocks {}
  dict for {block stream} $::gds_blocks {
    lappend cells $stream
    lappend blocks $block
  }
  set options [list -tech $::platform_dir/KLayout/asap7.lyt -cells $cells -allow_empty {^fake(ram|regfile)_.*}]
  if {[llength $blocks]} {
    lappend options -blocks $blocks
  }
  write_gds {*}$options $file
}

# repair on the routed layout
# the last misses are a few ps, and the cores have room, so a percent of the period is
# priced at 20 percent of cell area there in place of the default of about 3
proc price_period_over_area {percent} {
  set_opt_config -area_per_period $percent
}
