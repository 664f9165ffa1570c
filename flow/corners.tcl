# about 5 ps of hold margin stays inside each block, since flat timing at the top reads
# hold inside a block a few ps worse than the block alone
if {![info exists hold_margin]} {
  set hold_margin 5
}
set final_setup_margin 5
if {![info exists final_repair_rounds]} {
  set final_repair_rounds 2
}
set final_area_per_period 20
# a level may take laypnr's routed repair (routed) in place of the rounds written out in
# flow/final.tcl (rounds), with its own slew margin
if {![info exists final_repair]} {
  set final_repair rounds
}
if {![info exists final_slew_margin]} {
  set final_slew_margin 0
}

# the slow corner for setup and the fast one for hold, in one session
proc read_corner_libraries {} {
  global platform_dir vt_flavours macro_libs
  define_corners slow fast
  read_layout_views
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt $vt_flavours {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach lib [dict get $macro_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# the mean of the early and late arrival of clk_core's rising edge at a pin
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# the constraints' virtual control clock follows one corner's mean arrival, the slow
# one's unless named. the mean is read from the timer, so estimate the wires first.
proc read_tree_constraints {{corner slow}} {
  set ::env(SIGNOFF_CORNER) $corner
  read_constraints
  # the kit's estimate puts clock wires at 51 ohm/um; the tree is routed on M5 (19)
  set_wire_rc -clock -layer M5
}

proc load_corner_stage {stage} {
  read_corner_libraries
  read_db $::layout_dir/$stage.odb
  set ::clock_tree_built [expr {$stage ne "place"}]
  read_tree_constraints
  set_routing_layers -signal $::signal_layers
}

proc report_corner_timing {stage} {
  set file $::report_dir/$stage.timing.rpt
  close [open $file w]
  # each corner with the control clock at its own mean arrival, as sign-off times it
  foreach corner {slow fast} {
    read_tree_constraints $corner
    foreach delay {max min} {
      report_checks -scenes $corner -path_delay $delay -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 1 >> $file
      puts "$corner $delay:"
      report_checks -scenes $corner -path_delay $delay -format slack_only -digits 1
    }
  }
  read_tree_constraints
  report_tns -digits 1
  report_tns -min -digits 1
  report_clock_skew -setup -digits 1 > $::report_dir/$stage.clock.rpt
  report_clock_skew -hold -digits 1 >> $::report_dir/$stage.clock.rpt
  report_clock_latency -digits 1 >> $::report_dir/$stage.clock.rpt
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $::report_dir/$stage.clock.rpt
  }
  puts [read [set in [open $::report_dir/$stage.clock.rpt]]][close $in]
}

# extracted wires: the timer reads them from a SPEF of the stage
proc read_extracted_parasitics {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::layout_dir/$stage.spef
  read_spef $::layout_dir/$stage.spef
}

# the reports read the constraints again, and a load set after the SPEF is timed wrongly
# until the SPEF is read again
proc report_extracted_timing {stage} {
  report_corner_timing $stage
  read_spef $::layout_dir/$stage.spef
}

# hold buffers that earlier stages put on paths that now miss setup, or come within
# setup_margin of it, come out where the hold slack through them, less the margin,
# covers their delay. sign-off's extraction read up to 3.4 ps less setup than the flow's
# on the top's north D2D inputs (route 18), whose hold buffers had 67 ps of hold to
# spare. only buffers that drive one load are taken, so that the slack at a buffer's
# output covers every path through it
proc remove_surplus_hold_buffers {margin {setup_margin 0}} {
  set block [ord::get_db_block]
  set chosen [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  foreach end $ends {
    set spare ""
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {![regexp {^(hold[0-9]+)/Y$} $name -> inst_name] || [dict exists $chosen $inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      set loads 0
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1 || [llength [$out_net getBTerms]]} {
        continue
      }
      # a load kept from the repairs (a port buffer placed as a stronger cell) keeps
      # its net too
      set kept 0
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
          set kept 1
        }
      }
      if {$kept} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$spare eq "" || $slack - $margin < $spare} {
        set spare [expr {$slack - $margin}]
      }
      set delay 0.0
      foreach edge {rise fall} {
        set at_in [get_property [get_pins $inst_name/A] arrival_min_$edge]
        set at_out [get_property $pin arrival_min_$edge]
        set delay [expr {max($delay, $at_out - $at_in)}]
      }
      if {$delay > $spare} {
        continue
      }
      set spare [expr {$spare - $delay}]
      dict set chosen $inst_name $delay
    }
  }
  dict for {inst_name delay} $chosen {
    set inst [$block findInst $inst_name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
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
    set wire [$in_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "surplus hold buffers: %d taken out on %d ends under %.1f ps of setup" [dict size $chosen] \
    [llength $ends] $setup_margin]
}

# the last hold misses by ECO on the routed database: every register input whose hold
# slack at the fast corner, on the stage's extracted wires, is under the margin gets one
# delay cell beside it on its own net. sign-off's extraction reads some hold paths a few
# ps worse than the flow's. returns the number of cells put in; stops when more than
# the limit would be, which would mean a repair gone wrong rather than a last miss.
proc pad_hold_endpoints {margin cell limit setup_reserve} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  read_tree_constraints fast
  set ends [find_timing_paths -scenes fast -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set pins {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  if {[llength $pins] > $limit} {
    error "pad_hold_endpoints: [llength $pins] ends under $margin ps of hold, over the limit of $limit"
  }
  # a pad costs its delay at SS too: an end with less setup slack than the reserve
  # keeps its hold slack and is named
  set hold_slacks {}
  foreach pin $pins {
    dict set hold_slacks $pin [get_property [get_pins $pin] slack_min]
  }
  read_tree_constraints
  set count 0
  foreach pin $pins {
    set term [get_pins $pin]
    if {[get_property $term direction] ne "input" || [get_property [get_cells -of_objects $term] is_hierarchical]} {
      error "pad_hold_endpoints: $pin is not the input pin of a cell"
    }
    set setup [get_property $term slack_max]
    if {$setup < $setup_reserve} {
      puts [format "hold pad left out at %s: hold slack %.2f ps, setup slack %.2f ps" $pin \
        [dict get $hold_slacks $pin] $setup]
      continue
    }
    puts [format "hold pad at %s: slack %.2f ps" $pin [dict get $hold_slacks $pin]]
    # the pad stands at the pin, which on a hardened partition lies far from the
    # instance's origin
    set inst [$block findInst [get_full_name [get_cells -of_objects $term]]]
    set iterm [$inst findITerm [get_property $term lib_pin_name]]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "pad_hold_endpoints: $pin has no shape to place a pad at"
    }
    insert_buffer -buffer_cell $cell -load_pins $term \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_pad -net_name hold_pad
    incr count
  }
  read_tree_constraints
  return $count
}
