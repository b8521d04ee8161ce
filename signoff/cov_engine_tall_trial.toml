include = ["signoff/cov_engine_tall.limits.toml", "signoff/common/cov_engine.toml"]
name = "cov_engine_tall-trial"
design = "designs/cov_engine_tall_trial.json"

# The released lane, as the derivative takes it
[[macro]]
name = "cov_lane"
lef = "build/cov_engine_tall/lane_views/cov_lane.lef"
gds = "build/cov_lane/6_final.gds"
lib = { slow = "build/cov_lane/cov_lane_slow.lib", typical = "build/cov_lane/cov_lane_typical.lib", fast = "build/cov_lane/cov_lane_fast.lib" }
model = []
report = "build/signoff/cov_lane/report.json"

# Metal-only ECO trial on the derivative's routed top: the cells, their
# places, the pins and the outline stay. Wires and vias from V1 to M7 may
# change, and the supply mesh on M8 and M9 stays. The router reroutes two of
# the trial's nets on M7, and held to M6 it reroutes every net that has M7
# wire (4,832 nets, 13,318 faults left).
[frozen]
start = "build/cov_engine_tall/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the trial takes spare cells, moves REVISION bits between their tie cells and rewires pins, so the base layers stay as routed"

[files]
synth = "build/cov_engine_tall/trial/synth/cov_engine.v"
def = "build/cov_engine_tall/trial/6_final.def"
gds = "build/cov_engine_tall/trial/6_final.gds"
