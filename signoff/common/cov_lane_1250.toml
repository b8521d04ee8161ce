# Modes, port budgets, scan and power of the 1.25 GHz grade's lane, for the
# grade and its ECO variants

[[mode]]
name = "func"
sdc = ["constraints/cov_lane_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cov_lane_1250.sdc"]

# port budgets of the partition: 0.45 ns outside each port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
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

# Activity for power from the sustained case, one record a cycle, over its
# window between the records 48 and 432
[power]
workload = "+case=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
