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

# Scan flops and chains come in after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into two chains after global placement"

# Activity for power from the long random run
[power]
workload = "case=random"

[files]
synth = "build/cov_lane/synth/cov_lane.v"
def = "build/cov_lane/6_final.def"
gds = "build/cov_lane/6_final.gds"
