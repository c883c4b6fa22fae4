{
  "top": "twc_tile",
  "files": [
    "rtl/twc_pkg.sv",
    "rtl/twc_clock_gate.sv",
    "rtl/twc_reciprocal.sv",
    "rtl/twc_coef_store.sv",
    "rtl/twc_tile_bus.sv",
    "rtl/twc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.891, "target_ns": 0.891}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "twc_tile_tb",
    "files": ["tb/twc_ref_pkg.sv", "tb/twc_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=extremes",
      "+test=bus",
      "+test=tap",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/twc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/settings/twc_tile.tcl", "sdc": ["constraints/twc_tile.func.sdc"]},
  "goal": {"figure": "bench_latency_max_cycles", "claimed": 28},
  "lineage": {"kind": "own", "documents": []}
}
