{
  "top": "mlse_top",
  "files": [
    "build/llr_rounding/source/rtl/mlse_pkg.sv",
    "build/llr_rounding/source/rtl/clock_gate.sv",
    "build/llr_rounding/source/rtl/cdc_sync.sv",
    "build/llr_rounding/source/rtl/clock_mux.sv",
    "build/llr_rounding/source/rtl/gated_register.sv",
    "build/llr_rounding/source/rtl/proj_frontend.sv",
    "build/llr_rounding/source/rtl/bm_array.sv",
    "build/llr_rounding/source/rtl/acs_array.sv",
    "build/llr_rounding/source/rtl/sova_window.sv",
    "build/llr_rounding/source/rtl/llr_former.sv",
    "build/llr_rounding/source/rtl/ring_stop_core.sv",
    "build/llr_rounding/source/rtl/ring_stop.sv",
    "build/llr_rounding/source/rtl/mlse_tile.sv",
    "build/llr_rounding/source/rtl/reset_distribution.sv",
    "build/llr_rounding/source/rtl/sample_distribution.sv",
    "build/llr_rounding/source/rtl/coef_loader.sv",
    "build/llr_rounding/source/rtl/coef_bank.sv",
    "build/llr_rounding/source/rtl/llr_packer.sv",
    "build/llr_rounding/source/rtl/mlse_top.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_top_tb",
    "files": [
      "build/llr_rounding/source/tb/mlse_top_tb.sv"
    ],
    "inc": [
      "build/llr_rounding/source/tb"
    ],
    "data": [
      "build/llr_rounding/source/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=commit_midstream",
      "+test=commit_during_reset",
      "+test=ring_reset_after_commit",
      "+test=registers",
      "+test=extremes",
      "+test=disabled",
      "+test=commit_reset_sweep",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/llr_rounding/source/model/mlse_model.py",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_top/config.mk",
    "sdc": [
      "constraints/mlse_top.func.sdc"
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
