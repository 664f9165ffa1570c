set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set report_dir $layout_dir/reports
file mkdir $report_dir

set_thread_count $::env(LAYOUT_THREADS)
source $::env(LAYOUT_HOOKS)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_flavours {R L SL}
set tap_master TAPCELL_ASAP7_75t_R
# fillers of each threshold flavour, since a row gap takes the flavour of its
# neighbours; the decaps among them hold charge beside the rails
set filler_cells {}
foreach vt $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *DHL*}

source $::env(LEVEL_CONFIG)

proc read_layout_views {} {
  global platform_dir tech_lef vt_flavours macro_lefs
  read_lef $tech_lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {corner} {
  global platform_dir vt_flavours macro_libs
  read_layout_views

  # cell libraries first, since the first file sets the time unit
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]]
      read_liberty [lindex $files 0]
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global platform_dir
  read_sdc $::env(LAYOUT_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
  read_libraries SS
  read_db $::layout_dir/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers
}

proc save_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}

proc report_timing_summary {stage} {
  set file $::report_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

proc report_area_summary {stage} {
  set file $::report_dir/$stage.area.rpt
  report_design_area > $file
  report_design_area
  set block [ord::get_db_block]
  set core [[$block getCoreArea] area]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0
  set macro_area 0
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  set core_um2 [expr {$core / double($dbu) / $dbu}]
  set lines [list \
    [format "core area %.0f um2" $core_um2] \
    [format "macro area %.0f um2" $macro_area] \
    [format "cell area %.0f um2" $cell_area] \
    [format "utilization %.1f %% (cells and macros over core)" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]] \
    [format "cell utilization %.1f %% (cells over core less macros)" [expr {100.0 * $cell_area / ($core_um2 - $macro_area)}]]]
  set total 0
  dict for {vt count} $counts { incr total $count }
  dict for {vt count} $counts {
    lappend lines [format "cells %s %d (%.1f %%)" $vt $count [expr {100.0 * $count / $total}]]
  }
  set out [open $file a]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# the functional constraints hold scan_en at 0 by case analysis, and the timer computes
# no slew on a held net, so repair_design leaves the enable's tree as the fanout repair
# drew it (the router's sign-off read 135 scan enable pins over the 320 ps limit). a level
# that names such ports in held_slew_ports gets one more electrical repair with them
# free; timing repair still sees them held.
proc repair_held_port_slews {} {
  if {![info exists ::held_slew_ports] || [llength $::held_slew_ports] == 0} {
    return
  }
  set slew_margin 0
  if {[info exists ::held_slew_margin]} {
    set slew_margin $::held_slew_margin
  }
  set ports [get_ports $::held_slew_ports]
  if {[llength $ports] != [llength $::held_slew_ports]} {
    error "held_slew_ports: not every port of $::held_slew_ports is in the design"
  }
  unset_case_analysis $ports
  report_check_types -max_slew -violators -digits 1 > $::report_dir/held_port_slews.rpt
  repair_design -slew_margin $slew_margin
  # the flow times the functional mode, where the enable is 0
  set_case_analysis 0 $ports
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      break
    }
  }
}

proc instances_of {master_pattern {name_regexp .}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [regexp $name_regexp [string map {\\ {}} $name]]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
