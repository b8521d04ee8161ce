include = "signoff/cov_lane.limits.toml"
design = "designs/cov_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/cov_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cov_lane.sdc"]

# port budgets of the partition: first split, 0.50 ns outside each port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[files]
synth = "build/cov_lane/synth/cov_lane.v"
def = "build/cov_lane/3_place.def"
