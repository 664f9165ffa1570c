set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# clocks
if {$mode eq "shift"} {
    create_clock -name clk_shift -period 5000 [get_ports clk]
    set core_clock clk_shift
} else {
    create_clock -name clk_core -period 709 [get_ports clk]
    create_clock -name clk_ctl -period 1418 -waveform {0 709}
    set core_clock clk_core
}
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
set shifting [expr {$mode eq "shift"}]
# scan_mode and scan_en are low in functional mode and high in shift mode
set_case_analysis $shifting [get_ports scan_mode]
set_case_analysis $shifting [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has only a typical view, so it gets 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]

# the virtual control clock follows the mean arrival of clk_core at the registers once
# the tree is built; with several corners loaded, SIGNOFF_CORNER names the one to follow
if {$mode eq "shift"} {
    set ctl $core
} else {
    set corner ""
    if {[info exists ::env(SIGNOFF_CORNER)]} { set corner $::env(SIGNOFF_CORNER) }
    set arrival [mean_clock_arrival clk_core $corner]
    if {$arrival > 0} { set_clock_latency -source $arrival [get_clocks clk_ctl] }
    set ctl [list -clock clk_ctl]
}

# port budgets, in ps of the 709 ps core cycle. a path between a register in the top
# or the router and a register in the engine has 709 - 21 = 688 ps. the floorplan puts
# the engines in the die corners, each with its cluster port on its die edge and its
# router port facing the router across a 12 um channel near mid-height. the split of
# 688 ps per interface, with the engine's share last:
#
#   e2r_*, r2e_*   router register and buffers 300, channel 88, engine 300, the credit
#                  returns e2r_credit and e2r_ack_credit among them.
#                  both sides are registered, so the delay outside is 388 each way.
#                  r2e_flit gives the router 40 of the engine's share: the engine
#                  takes it into registers beside its pins (56 to spare at 300),
#                  while the router's crossbar output registers stand between its
#                  eight inputs (-48 at 300): router 340, channel 88, engine 260.
#   handshakes     the valid bits of the router port in both directions, and the
#                  routing fields (bits 11:0) of the flits and ack flits towards
#                  the router, leave a register beside their pin: driver 170,
#                  channel 40, receiver 478, so the delay outside is 210 at an
#                  input and 518 at an output. their receivers gate clocks with
#                  the valid bits and decode the routing fields at once, and a clock
#                  gate is clocked about 200 ps before the registers behind it.
#   ft_i2r_*       top edge station 150, engine feedthrough 228, channel 60, router 250.
#   ft_r2e_*       router 250, channel 60, engine feedthrough 228, top edge station 150.
#                  the feedthrough is combinational, so ft_*_in and ft_*_out together
#                  leave the engine 688 - 150 - 310 = 228 ps for about 140 um of wire.
#   clu_*          die pin 320 (the top's budget), port buffer and edge strip 30, engine 338.
#   reset, phase   rst_sync_n and ctl_phase leave the top's last pipeline flip-flops,
#                  one pair per partition beside its pins, and reach registers all
#                  over the engine: top 200, engine 488.
#   sync_epoch     the top's epoch register, shared by the engines: top 350, engine 338.
#   control ports  cfg_*, tick and stat_* meet the top's control-clock relay banks,
#                  which stand in the channel or strip beside the engine's pins:
#                  top 200, engine 488, against the virtual clk_ctl.
#   scan_in/out    the top's scan ports at the die edge: top 350, engine 338.
#
# every minimum delay is 0, so hold is met with no credit from the outside

# router port
set router_in [get_ports {r2e_flit* r2e_ack[*] e2r_credit e2r_ack_credit}]
set router_out [get_ports {e2r_flit* e2r_ack[*]}]
set_input_delay {*}$core -max 388 $router_in
set_input_delay {*}$core -min 0 $router_in
set_input_delay {*}$core -max 428 [get_ports r2e_flit*]
set_output_delay {*}$core -max 388 $router_out
set_output_delay {*}$core -min 0 $router_out
# the handshake budgets take the place of those above on their ports
set handshake_in [get_ports {r2e_valid r2e_ack_valid}]
set handshake_out [get_ports {e2r_valid e2r_ack_valid}]
for {set bit 0} {$bit < 12} {incr bit} {
    lappend handshake_out {*}[get_ports [list e2r_flit\[$bit\] e2r_ack\[$bit\]]]
}
set_input_delay {*}$core -max 210 $handshake_in
set_input_delay {*}$core -min 0 $handshake_in
set_output_delay {*}$core -max 518 $handshake_out
set_output_delay {*}$core -min 0 $handshake_out

# feedthroughs
set_input_delay {*}$core -max 150 [get_ports ft_i2r_in*]
set_input_delay {*}$core -min 0 [get_ports ft_i2r_in*]
set_output_delay {*}$core -max 310 [get_ports ft_i2r_out*]
set_output_delay {*}$core -min 0 [get_ports ft_i2r_out*]
set_input_delay {*}$core -max 310 [get_ports ft_r2e_in*]
set_input_delay {*}$core -min 0 [get_ports ft_r2e_in*]
set_output_delay {*}$core -max 150 [get_ports ft_r2e_out*]
set_output_delay {*}$core -min 0 [get_ports ft_r2e_out*]

# cluster port
set cluster_in [get_ports -filter "direction == input" clu_*]
set cluster_out [get_ports -filter "direction == output" clu_*]
# the top reads this port from its registers' mean arrival, through the clock derates
# of its own tree and the engine's, and with the engine's registers later than the
# top's mean at FF than at SS: route 15 of the top missed setup by 11.0 ps at SS on the
# east engines' and hold by 2.9 ps at FF on the west engines' input bit 0, whose engine
# paths met by 9.3 and 19.9 ps, and its flow read -9.8 ps on outputs whose engine
# paths met by 52.6 ps. the top's wires from the engine's output pins to its own ports
# (the cluster outputs, and scan_out with 71 ps outside the top) take up to 400 ps, so
# an engine that uses its whole output budget leaves the top short by up to 90 ps.
# the layout stages keep setup margins at the inputs and a larger one at
# the outputs, and a hold margin at the inputs (LAYOUT_CLUSTER_SETUP_MARGIN,
# LAYOUT_CLUSTER_OUTPUT_MARGIN, LAYOUT_CLUSTER_HOLD_MARGIN, set by flow/flow.mk for the
# layout stages only); sign-off and the views read the budget as it stands
set cluster_setup_margin 0
set cluster_output_margin 0
set cluster_hold_margin 0
if {[info exists ::env(LAYOUT_CLUSTER_SETUP_MARGIN)]} {
    set cluster_setup_margin $::env(LAYOUT_CLUSTER_SETUP_MARGIN)
}
if {[info exists ::env(LAYOUT_CLUSTER_OUTPUT_MARGIN)]} {
    set cluster_output_margin $::env(LAYOUT_CLUSTER_OUTPUT_MARGIN)
}
if {[info exists ::env(LAYOUT_CLUSTER_HOLD_MARGIN)]} {
    set cluster_hold_margin $::env(LAYOUT_CLUSTER_HOLD_MARGIN)
}
set_input_delay {*}$core -max [expr {350 + $cluster_setup_margin}] $cluster_in
set_input_delay {*}$core -min [expr {-$cluster_hold_margin}] $cluster_in
set_output_delay {*}$core -max [expr {350 + $cluster_output_margin}] $cluster_out
set_output_delay {*}$core -min 0 $cluster_out

# reset, phase, epoch and scan
set_input_delay {*}$core -max 200 [get_ports {rst_sync_n ctl_phase}]
set_input_delay {*}$core -min 0 [get_ports {rst_sync_n ctl_phase}]
set_input_delay {*}$core -max 350 [get_ports {sync_epoch* scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {sync_epoch* scan_in*}]
set_output_delay {*}$core -max [expr {350 + $cluster_output_margin}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# control ports
set control_in [get_ports {cfg_* tick}]
set_input_delay {*}$ctl -max 200 $control_in
set_input_delay {*}$ctl -min 0 $control_in
# in shift mode the control inputs come from registers on the core's own clock, so
# their hold is also checked against it here, where the flow repairs hold
if {$mode ne "shift"} {
    set_input_delay {*}$core -min 0 -add_delay $control_in
}
set_output_delay {*}$ctl -max 200 [get_ports stat_*]
set_output_delay {*}$ctl -min 0 [get_ports stat_*]

# static inputs
set static [get_ports {chiplet_id* eng_index*}]
# chiplet_id is a strap of the package and eng_index a tie-off in the top, and neither
# changes while the reset is released; they get a bound of one core cycle in place of
# a budget, and hold does not apply
set_max_delay 709 -ignore_clock_latency -from $static
set_false_path -hold -from $static
