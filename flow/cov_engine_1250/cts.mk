# Clock tree
# The tree builder clocks the lanes by the insertion delay of their views
# and balances the memories with the registers. The memories are then
# brought this far ahead of the registers' mean arrival (ps). Repair after
# the tree runs from the hook, once the scan chains follow the tree.
# The gate swap is the lane's, with the top's own gate.
export PRE_CTS_TCL = $(FLOW_DIR)/cov_lane_1250/clock_gates.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cov_engine_1250/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

# Memory lead
# At a lead of 25 ps the memories' 55 ps of derated hold took 2,782 hold
# buffers at their inputs, which switch with the write data in every cycle of
# the window (1.2 mW). At 70 ps the memory inputs keep 110 ps of setup at SS,
# and their outputs gain the same.
export MEMORY_CLOCK_LEAD = 70

# Skew is bounded. Without a bound the tree builder spent 40 to 67 ps of it
# on timing, which costs hold buffers and the port registers' spread.
# The tree takes strong LVT buffers alone. With its own choice of cells and
# lane views of 190 to 240 ps insertion, the builder put the registers at
# 618 ps instead of 483 ps (placement estimates). Note that one leaf then
# clocks gates up to 130 um apart, whose clock pins reached 53 ps at TT,
# against 60 ps at sign-off.
# The leaves are BUFx8 or BUFx10, as each cluster's load asks, with a third
# and a half of the input capacitance of BUFx12f, and each clusters up to 30
# registers. Left to itself the builder made 932 leaves on one placement and
# 1,601 on the next, and the top's own power moved by 1.3 mW with them. With
# 30 it made 1,006 (26.56 mW at TT against 27.72 mW, setup +28.1 ps);
# with 24, 1,123 (26.85 mW). BUFx8 leaves alone left the cov_ready port path
# 20 ps short at SS.
export CTS_ARGS = -max_skew 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_buffer {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L} \
                  -sink_clustering_size 30
