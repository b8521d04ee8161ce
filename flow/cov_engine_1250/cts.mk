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
# The tree takes strong LVT buffers alone. With its own choice of cells and
# lane views of 190 to 240 ps insertion, the builder put the registers at
# 618 ps instead of 483 ps (placement estimates). Note that one leaf then
# clocks gates up to 130 um apart, whose clock pins reached 53 ps at TT,
# against 60 ps at sign-off.
export CTS_ARGS = -max_skew 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L
