include = ["signoff/cov_engine_1250.limits.toml", "signoff/common/cov_engine_1250.toml"]
design = "designs/cov_engine_1250.json"

# The grade's hardened lane, whose own sign-off the levels check reads
[[macro]]
name = "cov_lane"
lef = "build/cov_lane_1250/cov_lane.lef"
gds = "build/cov_lane_1250/6_final.gds"
lib = { slow = "build/cov_lane_1250/cov_lane_slow.lib", typical = "build/cov_lane_1250/cov_lane_typical.lib", fast = "build/cov_lane_1250/cov_lane_fast.lib" }
model = []
report = "build/signoff/cov_lane_1250/report.json"

# The grade takes the place of the 1.125 GHz top in the accelerator's
# floorplan, so its pin shapes and pin order are those of the 1.125 GHz top's
# routed layout. The die is the same too, which the floorplan check holds.
# The outline kind is left out, because it also compares the core as the
# rows span it, and the grade's shorter lanes leave rows 10.5 um further
# north.
[frozen]
start = "build/cov_engine/6_final.def"
keep = ["pins", "pin_order"]
reason = "the grade drops into the 1.125 GHz engine's place: same die, pins and pin order"

[files]
synth = "build/cov_engine_1250/synth/cov_engine.v"
def = "build/cov_engine_1250/6_final.def"
gds = "build/cov_engine_1250/6_final.gds"
