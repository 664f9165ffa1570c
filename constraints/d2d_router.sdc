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
# a layout flow may leave scan_en free (LAYOUT_SCAN_EN_FREE, which flow/flow.mk sets for
# the top only), so that its repairs buffer the enable's tree
if {![info exists ::env(LAYOUT_SCAN_EN_FREE)]} {
    set_case_analysis $shifting [get_ports scan_en]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has only a typical view, so it gets 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# the top's wires begin at the output pins, and the top reads the slew at its first
# load, beyond the pin. without a limit at the pin, port buffers beside the crossbar
# drove up to 220 um of wire to the north and south edges, and the top read 0.60 ns at
# the north station's inputs against the 320 ps limit. the pin keeps 120 ps for the
# top's wire
set_max_transition 200 [all_outputs]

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
# or an engine and a register in the router has 709 - 21 = 688 ps. the router is the
# vertical band in the middle of the die, from the north edge strip to the south one,
# with the engines beside it across 12 um channels. the split of 688 ps per interface,
# with the router's share last:
#
#   d2d_n_*, d2d_s_*  top edge station in the strip at the router's end 250, router 438,
#                     which covers the 160 um run inside the router to the crossbar zone.
#   d2d_w_*, d2d_e_*  top edge station 150, engine feedthrough or top wire along the
#                     west or east channel 228, channel into the router 60, router 250.
#                     their receive valid bits gate the input buffers' clocks at once,
#                     and a clock gate is clocked about 190 ps before the registers:
#                     at 438 outside the east port's gate missed its setup by 26 ps at
#                     sign-off. they leave the top's edge station on a wire of their
#                     own along the channel: station 150, wire 150, router 388.
#   eng*_             engine register and buffers 300, channel 88, router 300, the
#                     credit returns eng*_in_credit and eng*_in_ack_credit among them; both
#                     sides are registered, so the delay outside is 388 each way.
#                     eng*_out_flit takes 40 of the engine's share: the crossbar
#                     output registers stand between the eight inputs (-48 at 300),
#                     while the engine takes the flits into registers beside its
#                     pins (56 to spare at 300): router 340, channel 88, engine 260.
#   handshakes        the valid bits of the engine ports in both directions, and the
#                     routing fields (bits 11:0) of the flits and ack flits from the
#                     engines, leave a register beside their pin: driver 170,
#                     channel 40, receiver 478, so the delay outside is 210 at an
#                     input and 518 at an output. their receivers gate clocks with
#                     the valid bits and decode the routing fields at once, and a
#                     clock gate is clocked about 200 ps before the registers behind
#                     it (-77 and -48 ps at the clock tree with 388 outside).
#   reset, phase      rst_sync_n and ctl_phase leave the top's last pipeline flip-flops,
#                     one pair per partition beside its pins, and reach registers all
#                     over the router: top 200, router 488.
#   stat_*            the top's control-clock relay bank, which stands in the channel
#                     beside the router's pins: top 200, router 488, against the
#                     virtual clk_ctl.
#   scan_in/out       the top's scan ports at the die edge: top 350, router 338.
#
# every minimum delay is 0, so hold is met with no credit from the outside

# north and south d2d ports
set end_in [get_ports -filter "direction == input" {d2d_n_* d2d_s_*}]
set end_out [get_ports -filter "direction == output" {d2d_n_* d2d_s_*}]
set_input_delay {*}$core -max 250 $end_in
set_input_delay {*}$core -min 0 $end_in
set_output_delay {*}$core -max 250 $end_out
set_output_delay {*}$core -min 0 $end_out

# west and east d2d ports
set side_in [get_ports -filter "direction == input" {d2d_w_* d2d_e_*}]
set side_out [get_ports -filter "direction == output" {d2d_w_* d2d_e_*}]
set_input_delay {*}$core -max 438 $side_in
set_input_delay {*}$core -min 0 $side_in
set_output_delay {*}$core -max 438 $side_out
set_output_delay {*}$core -min 0 $side_out
set side_valid [get_ports {d2d_w_rx_valid d2d_w_rx_ack_valid d2d_e_rx_valid d2d_e_rx_ack_valid}]
set_input_delay {*}$core -max 300 $side_valid
set_input_delay {*}$core -min 0 $side_valid

# engine ports
set engine_in [get_ports {eng*_in_flit* eng*_in_ack[*]}]
set engine_out [get_ports {eng*_out_flit* eng*_out_ack[*] eng*_in_credit eng*_in_ack_credit}]
set_input_delay {*}$core -max 388 $engine_in
set_input_delay {*}$core -min 0 $engine_in
set_output_delay {*}$core -max 388 $engine_out
set_output_delay {*}$core -min 0 $engine_out
set_output_delay {*}$core -max 348 [get_ports eng*_out_flit*]
# the handshake budgets take the place of those above on their ports
set handshake_in [get_ports {eng*_in_valid eng*_in_ack_valid}]
set handshake_out [get_ports {eng*_out_valid eng*_out_ack_valid}]
for {set bit 0} {$bit < 12} {incr bit} {
    lappend handshake_in {*}[get_ports [list eng*_in_flit\[$bit\] eng*_in_ack\[$bit\]]]
}
set_input_delay {*}$core -max 210 $handshake_in
set_input_delay {*}$core -min 0 $handshake_in
set_output_delay {*}$core -max 518 $handshake_out
set_output_delay {*}$core -min 0 $handshake_out

# reset, phase and scan
set_input_delay {*}$core -max 200 [get_ports {rst_sync_n ctl_phase}]
set_input_delay {*}$core -min 0 [get_ports {rst_sync_n ctl_phase}]
set_input_delay {*}$core -max 350 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# status ports
set_output_delay {*}$ctl -max 200 [get_ports stat_*]
set_output_delay {*}$ctl -min 0 [get_ports stat_*]

# static inputs
set static [get_ports {chiplet_id*}]
# chiplet_id is a strap of the package that does not change while the reset is
# released; it gets a bound of one core cycle in place of a budget, and hold does not apply
set_max_delay 709 -ignore_clock_latency -from $static
set_false_path -hold -from $static
