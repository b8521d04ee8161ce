include = ["signoff/cov_lane.limits.toml", "signoff/common/cov_lane.toml"]
name = "cov_lane-trial"
design = "designs/cov_lane_trial.json"

# Metal-only ECO trial on the build's routed lane: the cells, their places,
# the pins and the outline stay, and only wires and vias from V1 to M5 change
[frozen]
start = "build/cov_lane/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
reason = "the trial takes two spare cells and rewires their pins, so the base layers stay as released"

[files]
synth = "build/cov_lane/trial/synth/cov_lane.v"
def = "build/cov_lane/trial/6_final.def"
gds = "build/cov_lane/trial/6_final.gds"
