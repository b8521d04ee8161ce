include = ["signoff/cov_lane.limits.toml", "signoff/common/cov_lane.toml"]
name = "cov_lane-trial"
design = "designs/cov_lane_trial.json"

# Metal-only ECO trial on the build's routed lane: the cells, their places,
# the pins and the outline stay. Wires and vias on every layer from V1 to M5
# may change. The cells' pins are on M1, so a rewired pin takes a new V1 via,
# which the check counts on M1 too, and no layer is held.
[frozen]
start = "build/cov_lane/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the trial takes two spare cells and rewires their pins, so the base layers stay as released"

[files]
synth = "build/cov_lane/trial/synth/cov_lane.v"
def = "build/cov_lane/trial/6_final.def"
gds = "build/cov_lane/trial/6_final.gds"
