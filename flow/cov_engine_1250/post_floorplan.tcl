# Grade's hook after the floorplan: scan_en free again once the floorplan's
# repair is past, then the top's scan flops
unset_dont_touch [get_nets scan_en]
source [file join [file dirname [info script]] .. cov_engine post_floorplan.tcl]
