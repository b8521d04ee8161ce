# Engine floorplan hook: scan flops
source [file dirname [info script]]/../common/scan_swap.tcl
