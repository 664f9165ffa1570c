# level, output folder and RTL files
lassign $argv level out
set sources [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count 8

# libraries at the slow corner
# RVT comes first and gives the units; the SRAM views, in ns, come last
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*]]
}
set macros [dict get {d2d_engine fakeram_256x128 d2d_router fakeregfile_64x64 d2d_top {}} $level]
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# the partitions are hardened blocks at the top, timed by the slow views that their
# routed layouts give (make builds those first)
if {$level eq "d2d_top"} {
    foreach block {d2d_engine d2d_router} {
        set view build/$block/layout/abstract/${block}_slow.lib
        if {![file exists $view]} {
            error "no $view: the top is synthesized against the routed partitions' views"
        }
        read_liberty $view
    }
}

# wires
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef [glob $kit/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl
# the port budgets count from the mean clock arrival at the registers, so the estimate
# puts no clock tree between the clock port and the registers
set_layout_estimate -figures {latency 0}

# cells
# every flop needs a scan twin (SDFH, SDFL), which the flops with a Q output and the one
# with asynchronous set and reset lack; the layout swaps in the scan flops itself,
# latches are not wanted, and the small xp cells are barred to ease routing
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# registers keep the names, polarity and count of the RTL, so that sign-off's RTL check
# and the equivalence checker pair them one to one
set_reset_inputs [dict get {d2d_engine rst_sync_n d2d_router rst_sync_n d2d_top {rst_n ctl_rst_n}} $level]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates where the RTL has none
# an inferred gate has its test enable tied low; scan insertion ties it to scan_en
set_clock_gating -cells ICGx1_ASAP7_75t_R

# design
read_rtl -top $level {*}$sources
read_sdc -read_dir /opt/signoff constraints/$level.sdc
synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/$level.v
write_reference $out/$level.ref.v

# reports
report_results > $out/results.rpt
report_design_area > $out/area.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt

# cell counts
set cells [get_cells *]
set flops [all_registers -cells]
set counts [dict create cells [llength $cells] flops [llength $flops] buffers 0 inverters 0 \
    clock_gates 0 ties 0 macros 0 slvt 0 lvt 0 rvt 0]
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} { dict incr counts macros; continue }
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {[get_property $cell is_inverter]} { dict incr counts inverters }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[string match TIE* $master]} { dict incr counts ties }
    switch -glob $master {
        *_SL { dict incr counts slvt }
        *_L { dict incr counts lvt }
        *_R { dict incr counts rvt }
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] \
    - [dict get $counts ties] - [dict get $counts macros]}]
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]
dict set counts worst_slack_ps [format %.1f [worst_slack -max]]
set report [open $out/counts.rpt w]
dict for {name value} $counts {
    puts $report [format "%-16s %s" $name $value]
}
close $report
