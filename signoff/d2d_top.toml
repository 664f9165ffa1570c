include = "signoff/d2d_top.limits.toml"
design = "designs/d2d_top.json"

[files]
synth = "build/d2d_top/synth/d2d_top.v"
def = "build/d2d_top/layout/final.def"
gds = "build/d2d_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "d2d_engine"
lef = "build/d2d_engine/layout/abstract/d2d_engine.lef"
gds = "build/d2d_engine/layout/final.gds"
lib = { slow = "build/d2d_engine/layout/abstract/d2d_engine_slow.lib", typical = "build/d2d_engine/layout/abstract/d2d_engine_typical.lib", fast = "build/d2d_engine/layout/abstract/d2d_engine_fast.lib" }

[[macro]]
name = "d2d_router"
lef = "build/d2d_router/layout/abstract/d2d_router.lef"
gds = "build/d2d_router/layout/final.gds"
lib = { slow = "build/d2d_router/layout/abstract/d2d_router_slow.lib", typical = "build/d2d_router/layout/abstract/d2d_router_typical.lib", fast = "build/d2d_router/layout/abstract/d2d_router_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location after global placement"

# the resets are asserted at the pins and released through two-flop synchronizers, one
# on clk_core and one on clk_ctl for ctl_rst_n, which also has one on clk_core for the
# divider's clear
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizers are bypassed from the pins, and the resets are held steady while the chains shift"

[[crossing]]
scheme = "static"
from = ["chiplet_id"]
reason = "a strap of the package that does not change while either reset is released"

# ports that the specification gives no budget
[[timing.port]]
name = ["ctl_phase"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# scan_en is 0 in functional mode, so no data crosses the scan ports at the core clock;
# their paths stay timed with a tenth of the period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.071]
output_ns = [0.0, 0.071]

# the shift mode keeps the functional port delays; this is the least of them
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
