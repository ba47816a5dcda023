{
  "top": "mlse_tile",
  "files": [
    "build/llr_rounding/source/rtl/mlse_pkg.sv",
    "build/llr_rounding/source/rtl/clock_gate.sv",
    "build/llr_rounding/source/rtl/cdc_sync.sv",
    "build/llr_rounding/source/rtl/gated_register.sv",
    "build/llr_rounding/source/rtl/proj_frontend.sv",
    "build/llr_rounding/source/rtl/bm_array.sv",
    "build/llr_rounding/source/rtl/acs_array.sv",
    "build/llr_rounding/source/rtl/sova_window.sv",
    "build/llr_rounding/source/rtl/llr_former.sv",
    "build/llr_rounding/source/rtl/ring_stop_core.sv",
    "build/llr_rounding/source/rtl/ring_stop.sv",
    "build/llr_rounding/source/rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mlse_tile_tb",
    "files": [
      "build/llr_rounding/source/tb/mlse_tile_tb.sv"
    ],
    "inc": [
      "build/llr_rounding/source/tb"
    ],
    "data": [
      "build/llr_rounding/source/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=high_snr",
      "+test=gaps",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=coef_midstream",
      "+test=registers",
      "+test=extremes",
      "+test=amplitudes",
      "+test=disabled",
      "+test=rotation",
      "+test=rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/llr_rounding/source/model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_tile/config.mk",
    "sdc": [
      "constraints/mlse_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_msym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
