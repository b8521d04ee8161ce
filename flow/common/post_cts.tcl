# After the tree: port budgets move to the registers' mean clock arrival, so
# the constraints are read again before setup repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
