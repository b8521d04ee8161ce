# Grade's hook after the tree: scan chains in clock order, then the top's
# memory lead and repairs
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] .. cov_engine post_cts.tcl]
