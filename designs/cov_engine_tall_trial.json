{
  "top": "cov_engine",
  "files": [
    "build/eco/tall_trial/rtl/cov_pkg.sv",
    "build/eco/tall_trial/rtl/bin_sram.sv",
    "build/eco/tall_trial/rtl/clock_gate.sv",
    "build/eco/tall_trial/rtl/cov_apb.sv",
    "build/eco/tall_trial/rtl/cov_apb_core.sv",
    "build/eco/tall_trial/rtl/cov_apb_regs.sv",
    "build/eco/tall_trial/rtl/cov_bank.sv",
    "build/eco/tall_trial/rtl/cov_bin_manager.sv",
    "build/eco/tall_trial/rtl/cov_binner.sv",
    "build/eco/tall_trial/rtl/cov_data_reg.sv",
    "build/eco/tall_trial/rtl/cov_dispatch.sv",
    "build/eco/tall_trial/rtl/cov_drain.sv",
    "build/eco/tall_trial/rtl/cov_engine.sv",
    "build/eco/tall_trial/rtl/cov_frontend.sv",
    "build/eco/tall_trial/rtl/cov_input.sv",
    "build/eco/tall_trial/rtl/cov_lane.sv",
    "build/eco/tall_trial/rtl/cov_lane_csa.sv",
    "build/eco/tall_trial/rtl/cov_lane_products.sv",
    "build/eco/tall_trial/rtl/cov_merge.sv",
    "build/eco/tall_trial/rtl/cov_reset.sv",
    "build/eco/tall_trial/rtl/cov_revision.sv",
    "build/eco/tall_trial/rtl/reset_bypass.sv",
    "build/eco/tall_trial/rtl/sync_2ff.sv"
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
      "build/eco/tall_trial/tb/cov_engine_tb.sv"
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
      "+test=stall +case=short"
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
    "config": "flow/cov_engine_tall/config.mk",
    "sdc": [
      "constraints/cov_engine.sdc"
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
