include = ["signoff/cov_engine.limits.toml", "signoff/common/cov_engine.toml"]
name = "cov_engine-trial"
design = "designs/cov_engine_trial.json"

# The lane's trial variant, whose own sign-off the levels check reads
[[macro]]
name = "cov_lane"
lef = "build/cov_lane/trial/cov_lane.lef"
gds = "build/cov_lane/trial/6_final.gds"
lib = { slow = "build/cov_lane/trial/cov_lane_slow.lib", typical = "build/cov_lane/trial/cov_lane_typical.lib", fast = "build/cov_lane/trial/cov_lane_fast.lib" }
model = []
report = "build/signoff/cov_lane-trial/report.json"

# Metal-only ECO trial on the build's routed top: the cells, their places,
# the pins and the outline stay. Wires and vias from V1 to M6 may change, and
# M7 with the supply mesh on M8 and M9 stays.
[frozen]
start = "build/cov_engine/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9"]
reason = "the trial takes spare cells, moves REVISION bits between their tie cells and rewires pins, so the base layers stay as released"

[files]
synth = "build/cov_engine/trial/synth/cov_engine.v"
def = "build/cov_engine/trial/6_final.def"
gds = "build/cov_engine/trial/6_final.gds"
