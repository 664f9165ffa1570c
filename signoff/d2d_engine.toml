include = "signoff/d2d_engine.limits.toml"
design = "designs/d2d_engine.json"

[files]
synth = "build/d2d_engine/synth/d2d_engine.v"
def = "build/d2d_engine/layout/final.def"
gds = "build/d2d_engine/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_engine.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

# the router's SRAM, for the bench, which runs the whole design around this engine
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location after global placement"

[[crossing]]
scheme = "static"
from = ["chiplet_id", "eng_index"]
reason = "chiplet_id is a strap of the package and eng_index a tie-off in the top; neither changes while the reset is released"

# port budgets, derived in constraints/d2d_engine.sdc from the floorplan
# the valid bits of the router port and the routing fields (bits 11:0) of the flits and
# ack flits towards the router: driver 170 ps, channel 40, receiver 478
[[timing.port]]
name = ["r2e_valid", "r2e_ack_valid", "e2r_valid", "e2r_ack_valid", "e2r_flit[0]",
  "e2r_flit[1]", "e2r_flit[2]", "e2r_flit[3]", "e2r_flit[4]", "e2r_flit[5]", "e2r_flit[6]",
  "e2r_flit[7]", "e2r_flit[8]", "e2r_flit[9]", "e2r_flit[10]", "e2r_flit[11]",
  "e2r_ack[0]", "e2r_ack[1]", "e2r_ack[2]", "e2r_ack[3]", "e2r_ack[4]", "e2r_ack[5]",
  "e2r_ack[6]", "e2r_ack[7]", "e2r_ack[8]", "e2r_ack[9]", "e2r_ack[10]", "e2r_ack[11]"]
modes = ["func"]
input_ns = [0.0, 0.210]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["e2r_*", "r2e_*"]
modes = ["func"]
input_ns = [0.0, 0.388]
output_ns = [0.0, 0.388]

[[timing.port]]
name = ["ft_i2r_in*", "ft_r2e_out*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["ft_i2r_out*", "ft_r2e_in*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["clu_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["rst_sync_n", "ctl_phase"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["sync_epoch*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["cfg_*", "tick", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# the shift mode keeps the functional port delays; this is the least of them
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
