{
  "top": "cov_engine",
  "files": [
    "rtl/cov_pkg.sv",
    "rtl_m64/bin_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/cov_apb.sv",
    "rtl/cov_apb_core.sv",
    "rtl/cov_apb_regs.sv",
    "rtl_m64/cov_bank.sv",
    "rtl/cov_bin_manager.sv",
    "rtl/cov_binner.sv",
    "rtl/cov_data_reg.sv",
    "rtl/cov_dispatch.sv",
    "rtl/cov_drain.sv",
    "rtl/cov_engine.sv",
    "rtl/cov_frontend.sv",
    "rtl/cov_input.sv",
    "rtl/cov_lane.sv",
    "rtl/cov_lane_csa.sv",
    "rtl/cov_lane_products.sv",
    "rtl/cov_merge.sv",
    "rtl/cov_reset.sv",
    "rtl/cov_revision.sv",
    "rtl/reset_bypass.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "+test=settings_idle +case=settings_idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cov_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "cov_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cov_engine_m64/config.mk",
    "sdc": [
      "constraints/cov_engine_m64.sdc"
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
