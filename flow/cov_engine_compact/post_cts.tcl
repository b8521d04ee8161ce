# Compact top's hook after the tree: scan chains in clock order, memories
# ahead of the registers, then repair. Port budgets follow the tree, so the
# constraints are read again for each step. The functional mode is repaired
# for setup and hold, the shift mode for hold, and the functional constraints
# are read last, because the next stages start from the constraints that
# this step writes.
set compact_flow [file dirname [info script]]
source [file join $compact_flow scan_order.tcl]
source [file join $compact_flow memory_lead.tcl]
set ::clock_tree_built 1

# scan_en and test_mode are constant in either mode, so the repairs leave the
# slew of their trees alone there. They are repaired with both left free.
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_design_helper

source [file join $compact_flow hold_repair.tcl]

set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
compact_hold_repair

set ::env(SIGNOFF_MODE) shift
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
compact_hold_repair

set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
unset ::env(SIGNOFF_MODE)
detailed_placement
estimate_parasitics -placement
