# Lane floorplan hook: scan flops, then pins
set lane_flow [file dirname [info script]]
source $lane_flow/../common/scan_swap.tcl
source $lane_flow/pins.tcl
