{
  "top": "twc_top",
  "files": [
    "rtl/twc_pkg.sv",
    "rtl/twc_clock_gate.sv",
    "rtl/twc_sync.sv",
    "rtl/twc_reciprocal.sv",
    "rtl/twc_coef_store.sv",
    "rtl/twc_tile_bus.sv",
    "rtl/twc_tile.sv",
    "rtl/twc_reset_tree.sv",
    "rtl/twc_sequencer.sv",
    "rtl/twc_reg_frontend.sv",
    "rtl/twc_reg_core.sv",
    "rtl/twc_tile_bus_hub.sv",
    "rtl/twc_histogram.sv",
    "rtl/twc_calibration.sv",
    "rtl/twc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twc_top_tb",
    "files": [
      "tb/twc_ref_pkg.sv",
      "tb/twc_top_assertions.sv",
      "tb/twc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=registers",
      "+test=strobe",
      "+test=resets",
      "+test=calibration",
      "+test=calibration_count",
      "+test=port",
      "+test=damped",
      "+test=saturated",
      "+test=port_resets"
    ],
    "defines": [
      "TWC_STEP_SHIFT",
      "TWC_SATURATED_FLAG"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/twc_model.py",
  "macros": [
    "twc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/twc_top.tcl",
    "sdc": [
      "constraints/twc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_crossing",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
