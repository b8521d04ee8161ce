include = ["signoff/cov_engine.limits.toml", "signoff/common/cov_engine.toml"]
design = "designs/cov_engine.json"

# The hardened lane: its abstract, stream and a timing view of each corner.
# Its RTL is among the top's own files, so the model names none again.
[[macro]]
name = "cov_lane"
lef = "build/cov_lane/cov_lane.lef"
gds = "build/cov_lane/6_final.gds"
lib = { slow = "build/cov_lane/cov_lane_slow.lib", typical = "build/cov_lane/cov_lane_typical.lib", fast = "build/cov_lane/cov_lane_fast.lib" }
model = []

[files]
synth = "build/cov_engine/synth/cov_engine.v"
def = "build/cov_engine/6_final.def"
gds = "build/cov_engine/6_final.gds"
