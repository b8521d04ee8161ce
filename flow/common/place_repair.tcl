# Setup repair on the placed netlist, ahead of legalization, so that placed
# timing counts the scan flops and the registers' real loads
source [file dirname [info script]]/repair_mode.tcl
estimate_parasitics -placement
repair_timing_helper -setup
