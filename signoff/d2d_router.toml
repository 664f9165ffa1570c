include = "signoff/d2d_router.limits.toml"
# the constraint audit of the whole level ran past its time-out on a shared machine
patience = 3
design = "designs/d2d_router.json"

[files]
synth = "build/d2d_router/synth/d2d_router.v"
def = "build/d2d_router/layout/final.def"
gds = "build/d2d_router/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_router.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_router.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

# the engines' SRAM, for the bench, which runs the whole design around this router
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location after global placement"

[[crossing]]
scheme = "static"
from = ["chiplet_id"]
reason = "chiplet_id is a strap of the package that does not change while the reset is released"

# port budgets, derived in constraints/d2d_router.sdc from the floorplan
# inputs that the router does not read
[[allow]]
what = "unread_input"
names = ["ctl_phase"]
reason = "the router acts on no control strobe and no timebase tick; its status is the route-drop counters, which count inside the router and are taken on the control clock by the top's relay bank"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every level declares the full scan port set; the router has no clock multiplexer or reset bypass, which is what scan_mode selects in the top"

[[timing.port]]
name = ["d2d_n_*", "d2d_s_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# the receive valid bits of the west and east ports gate clocks at once: station 150,
# wire 150, router 388
[[timing.port]]
name = ["d2d_w_rx_valid", "d2d_w_rx_ack_valid", "d2d_e_rx_valid", "d2d_e_rx_ack_valid"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["d2d_w_*", "d2d_e_*"]
modes = ["func"]
input_ns = [0.0, 0.438]
output_ns = [0.0, 0.438]

# the valid bits of the engine ports and the routing fields (bits 11:0) of the flits and
# ack flits from the engines: driver 170 ps, channel 40, receiver 478
[[timing.port]]
name = ["eng*_in_valid", "eng*_in_ack_valid", "eng*_out_valid", "eng*_out_ack_valid",
  "eng*_in_flit[0]", "eng*_in_flit[1]", "eng*_in_flit[2]", "eng*_in_flit[3]",
  "eng*_in_flit[4]", "eng*_in_flit[5]", "eng*_in_flit[6]", "eng*_in_flit[7]",
  "eng*_in_flit[8]", "eng*_in_flit[9]", "eng*_in_flit[10]", "eng*_in_flit[11]",
  "eng*_in_ack[0]", "eng*_in_ack[1]", "eng*_in_ack[2]", "eng*_in_ack[3]", "eng*_in_ack[4]",
  "eng*_in_ack[5]", "eng*_in_ack[6]", "eng*_in_ack[7]", "eng*_in_ack[8]", "eng*_in_ack[9]",
  "eng*_in_ack[10]", "eng*_in_ack[11]"]
modes = ["func"]
input_ns = [0.0, 0.210]
output_ns = [0.0, 0.518]

# the engines' flits leave the crossbar output registers, between the eight inputs:
# router 340 ps, channel 88, engine 260
[[timing.port]]
name = ["eng*_out_flit"]
modes = ["func"]
output_ns = [0.0, 0.348]

[[timing.port]]
name = ["eng*"]
modes = ["func"]
input_ns = [0.0, 0.388]
output_ns = [0.0, 0.388]

[[timing.port]]
name = ["rst_sync_n", "ctl_phase"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 0.200]

# the shift mode keeps the functional port delays; this is the least of them
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
