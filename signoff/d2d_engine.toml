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

# inputs that the engine does not read
[[allow]]
what = "unread_input"
names = [
  "clu_in_tdata[4]", "clu_in_tdata[5]", "clu_in_tdata[6]", "clu_in_tdata[7]",
  "clu_in_tdata[8]", "clu_in_tdata[9]", "clu_in_tdata[12]", "clu_in_tdata[13]",
  "clu_in_tdata[14]", "clu_in_tdata[15]", "clu_in_tdata[16]", "clu_in_tdata[17]",
  "clu_in_tdata[18]", "clu_in_tdata[19]", "clu_in_tdata[20]", "clu_in_tdata[21]",
  "clu_in_tdata[32]", "clu_in_tdata[33]", "clu_in_tdata[34]", "clu_in_tdata[35]",
  "clu_in_tdata[36]", "clu_in_tdata[37]", "clu_in_tdata[38]", "clu_in_tdata[39]",
  "clu_in_tdata[40]", "clu_in_tdata[41]", "clu_in_tdata[42]", "clu_in_tdata[43]",
  "clu_in_tdata[44]", "clu_in_tdata[45]", "clu_in_tdata[46]", "clu_in_tdata[47]",
  "clu_in_tdata[48]", "clu_in_tdata[49]", "clu_in_tdata[50]", "clu_in_tdata[51]",
  "clu_in_tdata[52]", "clu_in_tdata[53]", "clu_in_tdata[54]", "clu_in_tdata[55]",
  "clu_in_tdata[56]", "clu_in_tdata[57]", "clu_in_tdata[58]", "clu_in_tdata[59]",
  "clu_in_tdata[60]", "clu_in_tdata[61]", "clu_in_tdata[62]", "clu_in_tdata[63]"]
reason = "the engine writes the source id and engine index (bits 9:4), the sequence number (21:12) and the CRC-32 (63:32) of each data flit it sends, so the cluster's values of those header fields are not read"

[[allow]]
what = "unread_input"
names = ["clu_in_tlast"]
reason = "every cluster beat is one whole flit, so tlast carries nothing"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every level declares the full scan port set; the engine has no clock multiplexer or reset bypass, which is what scan_mode selects in the top"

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
