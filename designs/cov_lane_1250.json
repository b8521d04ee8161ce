{
  "top": "cov_lane",
  "files": ["rtl_1250/cov_pkg.sv", "rtl/clock_gate.sv", "rtl/cov_lane_csa.sv", "rtl/cov_lane_products.sv", "rtl_1250/cov_lane.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8, "target_ns": 0.8}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "cov_lane_tb", "files": ["tb/cov_lane_tb.sv"], "inc": [], "data": ["tests/cases/lane"], "seconds": 20,
            "plusargs": ["+case=windings", "+case=degenerate", "+case=fullrange", "+case=fillrule", "+case=batch", "+case=random", "+case=random +test=reset",
                         "+case=sustained"]},
  "spec": "doc/specification.rst",
  "model": "model/cov_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/cov_lane_1250/config.mk", "sdc": ["constraints/cov_lane_1250.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
