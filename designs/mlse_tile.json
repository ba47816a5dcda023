{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/gated_register.sv",
    "rtl/proj_frontend.sv",
    "rtl/bm_array.sv",
    "rtl/acs_array.sv",
    "rtl/sova_window.sv",
    "rtl/llr_former.sv",
    "rtl/ring_stop_core.sv",
    "rtl/ring_stop.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "mlse_tile_tb",
    "files": ["tb/mlse_tile_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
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
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/mlse_tile/config.mk", "sdc": ["constraints/mlse_tile.func.sdc"]},
  "goal": {"figure": "throughput_msym_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
