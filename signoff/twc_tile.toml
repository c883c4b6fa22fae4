include = "signoff/twc_tile.limits.toml"
design = "designs/twc_tile.json"

[files]
synth = "build/twc_tile/synth.v"
def = "build/twc_tile/final.def"
gds = "build/twc_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/twc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twc_tile.shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the wire across the top (Specification,
# section Clocks, and the tile constraints). They are the tile's own and not
# part of the locked limits.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.320]
modes = ["func"]

[[timing.port]]
name = "pix_data*"
input_ns = [0.0, 0.560]
modes = ["func"]

[[timing.port]]
name = "lb_data*"
output_ns = [0.0, 0.600]
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
modes = ["func"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
modes = ["shift"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first global placement"

# GOALS OF REVISION 3.0
# The tile's power on the workload at TT, from the power breakdown of
# release 2.1 (7.26 mW, 3.92 mW of it in the clock network). A goal of the
# project, not a limit of the specification.
[[goal]]
figure = "power_mw"
max = 6.2

# PLANTED FAULTS OF THE CLOCK GATING
# Each must fail the tile's bench.
[[fault]]
patch = "tests/cases/faults/rank_wrong_hit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/enable_stuck_low.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/rank28_gated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tap_gated.patch"
fails = "bench"
