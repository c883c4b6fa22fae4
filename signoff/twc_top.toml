include = "signoff/twc_top.limits.toml"
design = "designs/twc_top.json"

[files]
synth = "build/twc_top/synth.v"
def = "build/twc_top/final.def"
gds = "build/twc_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/twc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twc_top.shift.sdc"]

# HARDENED TILE
[[macro]]
name = "twc_tile"
lef = "build/twc_top/views/twc_tile_placed_estimate.lef"
gds = "build/twc_tile/final.gds"
lib = { slow = "build/twc_top/views/twc_tile_placed_estimate_SS.lib", typical = "build/twc_top/views/twc_tile_placed_estimate_TT.lib", fast = "build/twc_top/views/twc_tile_placed_estimate_FF.lib" }

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
modes = ["func"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
modes = ["shift"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass two-flop synchronisers in their own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first global placement"
