include = ["signoff/twc_top.limits.toml", "signoff/twc_top.power.toml"]
design = "designs/twc_top_eco1.json"

[files]
synth = "build/twc_top_eco1/synth.v"
def = "build/twc_top_eco1/final.def"
gds = "build/twc_top_eco1/final.gds"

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
reason = "both resets are asynchronous at the pins and pass two-flop synchronisers in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge_level", "u_reg_frontend.request_level"]
reason = "the four-phase handshake's request and acknowledge levels, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.held_we", "u_reg_frontend.held_addr", "u_reg_frontend.held_wdata"]
to = ["u_reg_core.access_we", "u_reg_core.access_addr", "u_reg_core.access_wdata"]
reason = "held by the front end while the request level is high, and taken by the core only after the synchronised request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_frontend.reg_rdata"]
reason = "held by the core while the acknowledge level is high, and taken by the front end only after the synchronised acknowledge level"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first global placement"

# FROZEN
# The ECO is judged against the routed top of release 1.0. The new gates
# (eco1_*) touch none of the kept items, so only the new flops (sinks of the
# clock tree) and the dead gates of the replaced cones (start cells removed)
# are listed, under the names that the check prints. The ECO stage lists
# every added and removed cell in build/twc_top_eco1/reports/eco_cells.rpt.
[frozen]
start = "build/twc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_reg_core.cal_step_shift*",
    "_07050_", "_07051_", "_07052_", "_07053_", "_07054_", "_07055_",
    "_09213_", "_09215_", "_09217_", "_09218_", "_09220_", "_09222_",
    "_09223_", "_09224_", "_09225_", "_09226_", "_09227_", "_09228_",
    "_09229_", "_09230_", "_09231_", "_09232_", "_09233_", "_09234_",
    "_09235_", "_09236_", "_09237_", "_09238_", "_09239_", "_09240_",
    "_09241_", "_09242_", "_09243_", "_09244_", "_09245_", "_09246_",
    "_09247_", "_09248_", "_09249_", "_09250_", "_09251_", "_09252_",
    "_09253_", "_09254_",
]
reason = "the damped-step ECO adds the two flops of CAL_CONTROL.step_shift to the clock tree and removes the 44 gates of the replaced cones that nothing reads any more"

# ECO SIZE
# Set from the patched synthesis before the ECO's layout: 177 cells in the
# changed registers' fan-in cones (175 gates, 2 flops) and 299 nets to
# reroute (250 cone nets, 49 that lose loads). Cells allow 8 hold buffers and
# 10 cells more for the legaliser, 195 in all. Nets allow the 2 clock leaves,
# the scan enable, 4 chain nets and 16 for hold buffers (322), and about a
# quarter more for neighbours that the detailed router rips up, 400 in all.
[[goal]]
figure = "cells_added"
max = 195

[[goal]]
figure = "nets_rerouted"
max = 400
