set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# clocks
# clk_ctl is generated on the clock buffer behind the divider flop; in shift mode the
# clock mux feeds the control domain from clk, so clk is the only clock
if {$mode eq "shift"} {
    create_clock -name clk_shift -period 5000 [get_ports clk]
    set core_clock clk_shift
    set ctl_clock clk_shift
} else {
    create_clock -name clk_core -period 709 [get_ports clk]
    set divider_buffer [get_cells -filter "ref_name =~ BUF*" *u_clock_root*u_ctl_buffer*]
    create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 2 \
        [get_pins -of_objects $divider_buffer -filter "direction == output"]
    set core_clock clk_core
    set ctl_clock clk_ctl
}
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# the layout flow times the functional mode only. in shift mode the control registers
# take clk through the clock multiplexer, not the divider, and the scan paths between
# core and control registers came 10 ps short of hold at FF in shift mode on route 14.
# the flow's hold repair keeps a margin on the paths between the two clocks
# (LAYOUT_CROSS_HOLD_MARGIN, set by flow/flow.mk for the layout stages only)
if {$mode eq "func" && [info exists ::env(LAYOUT_CROSS_HOLD_MARGIN)]} {
    set cross_hold [expr {8 + $::env(LAYOUT_CROSS_HOLD_MARGIN)}]
    set_clock_uncertainty -hold $cross_hold -from [get_clocks clk_core] -to [get_clocks clk_ctl]
    set_clock_uncertainty -hold $cross_hold -from [get_clocks clk_ctl] -to [get_clocks clk_core]
}

# test mode
set shifting [expr {$mode eq "shift"}]
# scan_mode and scan_en are low in functional mode and high in shift mode
set_case_analysis $shifting [get_ports scan_mode]
# the layout flow leaves scan_en free (LAYOUT_SCAN_EN_FREE), so that its repairs buffer
# the enable's tree across the die
if {![info exists ::env(LAYOUT_SCAN_EN_FREE)]} {
    set_case_analysis $shifting [get_ports scan_en]
}
# the clock root's flops on the divider's early clock (the divider, its clearing
# flops and both stages of the control reset synchronizer) lead their scan chains
# behind a flop of the core tree, which is clocked up to 630 ps later. in functional
# mode scan_en is held at 0, and a scan flop's next state is SE ? SI : D; each of
# these takes SE from scan_en through buffers alone (make check-scan-enable-reach,
# on the routed netlist), so they take D and never read SI: their SI paths have no
# setup requirement in that mode. the shift mode times them at 5,000 ps, and their
# hold stays timed in both modes. netlists before scan insertion have no SI pins.
set clock_root_scan_inputs [get_pins -quiet {u_clock_root.divider$_DFF_P_/SI
    u_clock_root.divider_clear$_SDFF_PP0_/SI u_clock_root.ctl_rst_previous_n$_DFF_P_/SI
    u_clock_root.u_ctl_reset_sync.capture$_DFF_P_/SI u_clock_root.u_ctl_reset_sync.q$_DFF_P_/SI}]
if {!$shifting && [llength $clock_root_scan_inputs]} {
    # SI of the early clock root flops is not read while scan_en is 0 (see above)
    set_false_path -setup -to $clock_root_scan_inputs
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# the limits give the d2d ports 5 fF in functional mode and every port 10 fF otherwise
set_load [expr {$shifting ? 10 : 5}] [get_ports -filter "direction == output" d2d_*]
set_load 10 [get_ports -filter "direction == output" {clu* s_axil_* ctl_phase scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]
set ctl [at_mean_arrival $ctl_clock]

# d2d ports: the adapter abuts the die edge
set d2d_in [get_ports -filter "direction == input" d2d_*]
set d2d_out [get_ports -filter "direction == output" d2d_*]
set_input_delay {*}$core -max 250 $d2d_in
# the flow's hold repair met these inputs by 0.2 ps before the last detailed route, and
# sign-off read -0.9 ps at FF on three east port bits after it (route 16's trial): the
# layout stages keep a margin here (LAYOUT_D2D_HOLD_MARGIN, set by flow/flow.mk for the
# layout stages only); sign-off and the views read 0
set d2d_hold_margin 0
if {[info exists ::env(LAYOUT_D2D_HOLD_MARGIN)]} { set d2d_hold_margin $::env(LAYOUT_D2D_HOLD_MARGIN) }
set_input_delay {*}$core -min [expr {-$d2d_hold_margin}] $d2d_in
set_output_delay {*}$core -max 250 $d2d_out
set_output_delay {*}$core -min 0 $d2d_out

# cluster ports
set cluster_in [get_ports -filter "direction == input" clu*]
set cluster_out [get_ports -filter "direction == output" clu*]
# the layout stages keep a setup margin at the cluster inputs (LAYOUT_CLUSTER_SETUP_MARGIN,
# set by flow/flow.mk for the layout stages only): their hold repair had slowed the
# input buffers to RVT cells of about 42 ps at SS, where the paths into the engines then
# missed setup by 0.6 ps at sign-off and met hold at FF by 12.5 ps or more (route 16's
# trial); sign-off and the views read 320
set cluster_setup_margin 0
if {[info exists ::env(LAYOUT_CLUSTER_SETUP_MARGIN)]} {
    set cluster_setup_margin $::env(LAYOUT_CLUSTER_SETUP_MARGIN)
}
set_input_delay {*}$core -max [expr {320 + $cluster_setup_margin}] $cluster_in
set_input_delay {*}$core -min 0 $cluster_in
set_output_delay {*}$core -max 320 $cluster_out
set_output_delay {*}$core -min 0 $cluster_out

# AXI4-Lite port on the control clock
set axil_in [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$ctl -max 700 $axil_in
# the layout flow times the functional mode only; in shift mode the control registers
# take clk through the clock multiplexer, and these inputs' hold is read against the
# shift clock's mean arrival, which came 2.5 ps short at FF on 23 inputs after route 13.
# the flow's hold repair keeps a margin here (LAYOUT_AXIL_HOLD_MARGIN, set by
# flow/flow.mk for the layout stages only); sign-off and the views read 0
set axil_hold_margin 0
if {[info exists ::env(LAYOUT_AXIL_HOLD_MARGIN)]} { set axil_hold_margin $::env(LAYOUT_AXIL_HOLD_MARGIN) }
set_input_delay {*}$ctl -min [expr {-$axil_hold_margin}] $axil_in
set_output_delay {*}$ctl -max 700 $axil_out
set_output_delay {*}$ctl -min 0 $axil_out

# phase and scan ports
# the AXI4-Lite master samples ctl_phase on clk; it has the cluster ports' budget
set_output_delay {*}$core -max 320 [get_ports ctl_phase]
set_output_delay {*}$core -min 0 [get_ports ctl_phase]
# in functional mode scan_en is 0: the tester holds scan_in steady and does not sample
# scan_out, so no data crosses these ports at the core clock. their paths stay timed,
# with a tenth of the period outside (71 ps) in place of the cluster ports' 320 ps,
# which the wires from the edge to the partitions' chain ends did not meet (-64 to
# -24 ps at placement). shift mode keeps 320 ps.
set scan_outside [expr {$shifting ? 320 : 71}]
set_output_delay {*}$core -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_input_delay {*}$core -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# asynchronous inputs
set resets [get_ports {rst_n ctl_rst_n}]
# the resets are asserted at any time and released through two-flop synchronizers; each
# path from them gets one core cycle, and hold does not apply. in shift mode they reach
# every flip-flop from the pins through the bypass and are held while the chains
# shift, so they get one shift cycle there
if {$mode eq "shift"} {
    set_max_delay 5000 -ignore_clock_latency -from $resets
} else {
    set_max_delay 709 -ignore_clock_latency -from $resets
}
set_false_path -hold -from $resets
# chiplet_id is a strap that stays steady while either reset is released; it gets one
# core cycle to the partitions' pins and one more inside them, and hold does not apply.
# read through the partitions' views, whose setup arcs count from their clock pins
# about 280 ps ahead of their registers (mean arrival at SS), a bound that ignores clock
# latency gives the partitions that much less: at 1,418 ps both ways the top passed and
# the flat path read 1,467 ps on route 14. so the bound is 300 ps less through the views
# and the two cycles where the partitions' netlists stand under their instances
if {[llength [get_cells -quiet u_eng0/*]]} {
    set strap_bound 1418
} else {
    set strap_bound 1118
}
set_max_delay $strap_bound -ignore_clock_latency -from [get_ports chiplet_id*]
set_false_path -hold -from [get_ports chiplet_id*]
