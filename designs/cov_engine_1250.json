{
  "top": "cov_engine",
  "files": [
    "rtl_1250/cov_pkg.sv",
    "rtl/bin_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/cov_apb.sv",
    "rtl_1250/cov_apb_core.sv",
    "rtl/cov_apb_regs.sv",
    "rtl/cov_bank.sv",
    "rtl_1250/cov_bin_manager.sv",
    "rtl_1250/cov_binner.sv",
    "rtl/cov_data_reg.sv",
    "rtl/cov_dispatch.sv",
    "rtl_1250/cov_drain.sv",
    "rtl/cov_engine.sv",
    "rtl_1250/cov_frontend.sv",
    "rtl_1250/cov_input.sv",
    "rtl_1250/cov_lane.sv",
    "rtl/cov_lane_csa.sv",
    "rtl/cov_lane_products.sv",
    "rtl_1250/cov_merge.sv",
    "rtl/cov_reset.sv",
    "rtl/cov_revision.sv",
    "rtl/reset_bypass.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cov_engine_tb",
    "files": [
      "tb/cov_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=random +case=random +seed=1",
      "+test=random +case=random +seed=2 +pclk_jitter",
      "+test=review +case=review",
      "+test=limits +case=limits",
      "+test=apb +case=short",
      "+test=reset_core +case=short",
      "+test=reset_apb +case=short",
      "+test=reset_both +case=short +verilator+rand+reset+2 +verilator+seed+5",
      "+test=stall +case=short",
      "+test=settings_idle +case=settings_idle",
      "+test=workload +case=bin_sets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cov_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "cov_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cov_engine_1250/config.mk",
    "sdc": [
      "constraints/cov_engine_1250.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
