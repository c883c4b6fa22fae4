{
  "top": "twc_top",
  "files": [
    "build/twc_top_eco2/rtl/twc_pkg.sv",
    "build/twc_top_eco2/rtl/twc_clock_gate.sv",
    "build/twc_top_eco2/rtl/twc_sync.sv",
    "build/twc_top_eco2/rtl/twc_reciprocal.sv",
    "build/twc_top_eco2/rtl/twc_coef_store.sv",
    "build/twc_top_eco2/rtl/twc_tile_bus.sv",
    "build/twc_top_eco2/rtl/twc_tile.sv",
    "build/twc_top_eco2/rtl/twc_reset_tree.sv",
    "build/twc_top_eco2/rtl/twc_sequencer.sv",
    "build/twc_top_eco2/rtl/twc_reg_frontend.sv",
    "build/twc_top_eco2/rtl/twc_reg_core.sv",
    "build/twc_top_eco2/rtl/twc_tile_bus_hub.sv",
    "build/twc_top_eco2/rtl/twc_histogram.sv",
    "build/twc_top_eco2/rtl/twc_calibration.sv",
    "build/twc_top_eco2/rtl/twc_top.sv"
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
      "+test=saturated"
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
    "config": "flow/settings/twc_top_eco2.tcl",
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
