source [file join [file dirname [info script]] load_flat.tcl]

set figures {}
set faults {}

# a slack this large means that no path was timed
set untimed 1e29

# whole design, every level at once
report_checks -path_delay max -group_path_count 20 -digits 1 > ${flat::reports}/setup_${flat::session}.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > ${flat::reports}/hold_${flat::session}.rpt
report_check_types -max_slew -max_capacitance -violators > ${flat::reports}/electrical_${flat::session}.rpt
# the single worst path of each kind over every group, with the clock network delays
foreach {kind delay} {setup max hold min} {
  report_checks -path_delay $delay -format full_clock -fields {fanout capacitance slew} -digits 1 \
    > ${flat::reports}/worst_${kind}_${flat::session}.rpt
}
foreach {kind delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  if {$slack > $untimed} {
    lappend faults "no $kind path is timed"
    continue
  }
  lappend figures "${kind}_slack_ps_${flat::session} [format %.1f $slack]"
  if {[lsearch $::env(TIMING_CHECKS) $kind] >= 0 && $slack < 0} {
    lappend faults "flat $kind slack in ${flat::mode} at ${flat::corner} is [format %.1f $slack] ps"
  }
}
lappend figures "setup_tns_ps_${flat::session} [format %.1f [total_negative_slack -max]]"
lappend figures "hold_tns_ps_${flat::session} [format %.1f [total_negative_slack -min]]"

# bus plan: worst slack of the paths through each bus
set buses {
  d2d_n {u_router/d2d_n_*}
  d2d_e {u_router/d2d_e_* u_eng1/ft_* u_eng3/ft_*}
  d2d_s {u_router/d2d_s_*}
  d2d_w {u_router/d2d_w_* u_eng0/ft_* u_eng2/ft_*}
  engine0 {u_eng0/e2r_* u_eng0/r2e_*}
  engine1 {u_eng1/e2r_* u_eng1/r2e_*}
  engine2 {u_eng2/e2r_* u_eng2/r2e_*}
  engine3 {u_eng3/e2r_* u_eng3/r2e_*}
  cluster0 {u_eng0/clu_*}
  cluster1 {u_eng1/clu_*}
  cluster2 {u_eng2/clu_*}
  cluster3 {u_eng3/clu_*}
  control {u_eng*/cfg_* u_eng*/tick u_eng*/stat_* u_router/stat_*}
}
set bus_report [open ${flat::reports}/buses_${flat::session}.rpt w]
foreach {bus patterns} $buses {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    lappend faults "bus $bus has no pins matching $patterns"
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend faults "bus $bus has no timed $kind path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $bus_report "bus $bus $kind slack [format %.1f $slack] ps from\
      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    lappend figures "bus_${bus}_${kind}_slack_ps_${flat::session} [format %.1f $slack]"
    if {[lsearch $::env(TIMING_CHECKS) $kind] >= 0 && $slack < 0} {
      lappend faults "bus $bus $kind slack in ${flat::mode} at ${flat::corner} is [format %.1f $slack] ps"
    }
  }
}
close $bus_report

write_result ${flat::heading} $figures $faults
