# Coverage lane of the 1.25 GHz speed grade, hardened once and placed eight
# times in cov_engine_1250. Port budgets of this partition are the project's
# own.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline: within the top's lane row, starting utilization near the lane's 58%
[[goal]]
figure = "die_area_um2"
max = 6900
