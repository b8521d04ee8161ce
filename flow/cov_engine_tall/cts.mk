# Clock tree
# The tree builder clocks the lanes by the insertion delay of their views
# and balances the memories with the registers. The memories are then
# brought this far ahead of the registers' mean arrival (ps). Repair after
# the tree runs from the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/common/clock_wires.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cov_engine/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MEMORY_CLOCK_LEAD = 25

# Skew is bounded. Without a bound the tree builder spent 40 to 67 ps of it
# on timing, which costs hold buffers and the port registers' spread.
export CTS_ARGS = -max_skew 30
