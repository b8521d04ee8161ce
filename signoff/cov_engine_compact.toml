include = ["signoff/cov_engine_compact.limits.toml", "signoff/common/cov_engine.toml"]
design = "designs/cov_engine_compact.json"

# The released lane: its own sign-off, abstract, stream and timing views
[[macro]]
name = "cov_lane"
lef = "build/cov_lane/cov_lane.lef"
gds = "build/cov_lane/6_final.gds"
lib = { slow = "build/cov_lane/cov_lane_slow.lib", typical = "build/cov_lane/cov_lane_typical.lib", fast = "build/cov_lane/cov_lane_fast.lib" }
model = []
report = "build/signoff/cov_lane/report.json"

[files]
synth = "build/cov_engine_compact/synth/cov_engine.v"
def = "build/cov_engine_compact/6_final.def"
gds = "build/cov_engine_compact/6_final.gds"
