include = ["signoff/twc_top_8x2.limits.toml", "signoff/twc_top_8x2.power.toml"]
design = "designs/twc_top.json"

[files]
synth = "build/twc_top_8x2/synth.v"
def = "build/twc_top_8x2/final.def"
gds = "build/twc_top_8x2/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/twc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twc_top.shift.sdc"]

# POWER
# The power run programs the tile words with cfg_clk at its own period, which
# the other runs speed up, and its activity is taken from the start of traffic.
[power]
mode = "func"
workload = "test=workload +slow_setup"
from_ns = "traffic_from_ns"

# HARDENED TILE
[[macro]]
name = "twc_tile"
lef = "build/twc_top/views/twc_tile.lef"
gds = "build/twc_tile/final.gds"
lib = { slow = "build/twc_top/views/twc_tile_SS.lib", typical = "build/twc_top/views/twc_tile_TT.lib", fast = "build/twc_top/views/twc_tile_FF.lib" }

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
reason = "both resets are asynchronous at the pins and pass two-flop synchronisers, rst_n in the clk domain and cfg_rst_n in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge_level", "u_reg_frontend.request_level"]
reason = "the four-phase handshake's request and acknowledge levels, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.held_we", "u_reg_frontend.held_addr", "u_reg_frontend.held_wdata"]
to = ["u_reg_core.access_we", "u_reg_core.access_addr", "u_reg_core.access_wdata"]
reason = "held by the front end while the request level is high, and taken by the core only after the synchronised request level and the synchronised release of cfg_rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_frontend.reg_rdata"]
reason = "loaded by the core before it raises the acknowledge level and held while the level is high, which falls only after the request level has, in a core reset as well, and taken by the front end only after the synchronised acknowledge level"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first global placement"

# GOALS OF THE DERIVATIVE
# The strip's power on the workload at TT: release 3.0's top (62.62 mW) and
# 5% for the longer clock trunk and spine. A goal of the project, not a limit
# of the specification.
[[goal]]
figure = "power_mw"
max = 66

# PLANTED FAULT OF THE CLOCK GATING
# A tile's read data held after a read corrupts the hub's OR at the next read
# of another tile, which the top's bench must see.
[[fault]]
patch = "tests/cases/faults/csr_rdata_gated.patch"
fails = "bench"
