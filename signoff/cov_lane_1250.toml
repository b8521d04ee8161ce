include = ["signoff/cov_lane_1250.limits.toml", "signoff/common/cov_lane_1250.toml"]
design = "designs/cov_lane_1250.json"

[files]
synth = "build/cov_lane_1250/synth/cov_lane.v"
def = "build/cov_lane_1250/6_final.def"
gds = "build/cov_lane_1250/6_final.gds"
