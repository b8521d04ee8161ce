# Clock tree
# Port budgets follow the tree, so the SDC is read again after it and the
# setup repair of the tree step runs from the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/common/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
