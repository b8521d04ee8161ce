# Compact top's hook after global routing: the stock repairs on the global
# routes, with hold repair split off to take the hold delay cells, then the
# release's test trees and port buffers. The stock step would repair hold
# with BUFx2 and BUFx4 alone, and took about 2,200 of them here, two thirds
# on the stream inputs and the merge queues.
# The functional constraints again, so that the port budgets and the hold
# repair's margin count from the tree on the global routes
estimate_parasitics -global_routing
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
unset ::env(SIGNOFF_MODE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing_helper -setup

# Setup slack over 15 ps goes to area and power: cells on those paths are
# sized down or moved to a higher threshold
repair_timing -recover_power 100 -setup_margin 15 -verbose
source [file join [file dirname [info script]] hold_repair.tcl]
compact_hold_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] .. cov_engine test_trees.tcl]
