{
  "top": "cov_lane",
  "files": [
    "build/eco/trial/rtl/cov_pkg.sv",
    "build/eco/trial/rtl/clock_gate.sv",
    "build/eco/trial/rtl/cov_lane_csa.sv",
    "build/eco/trial/rtl/cov_lane_products.sv",
    "build/eco/trial/rtl/cov_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cov_lane_tb",
    "files": [
      "build/eco/trial/tb/cov_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 20,
    "plusargs": [
      "+case=windings",
      "+case=degenerate",
      "+case=fullrange",
      "+case=fillrule",
      "+case=batch",
      "+case=random",
      "+case=random +test=reset",
      "+case=sustained"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cov_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cov_lane/config.mk",
    "sdc": [
      "constraints/cov_lane.sdc"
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
