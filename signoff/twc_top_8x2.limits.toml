kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "pix_data*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "lb_data*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "bx_strobe"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_hits_per_crossing"
min = 256

[[goal]]
figure = "bench_latency_min_cycles"
min = 28

[[goal]]
figure = "bench_latency_max_cycles"
max = 28

[[goal]]
figure = "die_area_um2"
max = 94400
