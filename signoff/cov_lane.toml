include = ["signoff/cov_lane.limits.toml", "signoff/common/cov_lane.toml"]
design = "designs/cov_lane.json"

[files]
synth = "build/cov_lane/synth/cov_lane.v"
def = "build/cov_lane/6_final.def"
gds = "build/cov_lane/6_final.gds"
