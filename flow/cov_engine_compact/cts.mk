# Clock tree
# The tree builder clocks the lanes by the insertion delay of their views
# and balances the memories with the registers. The hook after the tree
# regroups the scan chains by clock net, brings the memories ahead of the
# registers' mean arrival and repairs. The gate swap before the tree and the
# tree's cells are the 1.25 GHz grade's.
export PRE_CTS_TCL = $(FLOW_DIR)/cov_lane_1250/clock_gates.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cov_engine_compact/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

# Memory lead (ps, at the slow corner on placement estimates)
# Hold into a memory binds at the fast corner, where it needs about 38 ps of
# lead, and the tree's fast delay is about 0.54 of its slow one. The grade's
# aim of 70 ps came out 57 ps on its routed tree, so the aim is set higher.
export MEMORY_CLOCK_LEAD = 80

# Skew is bounded, and the tree takes strong LVT buffers with BUFx8 or BUFx10
# leaves of up to 30 registers, as in the grade. Each leaf's registers span
# at most 40 um. Left to the builder, the span gave 899 leaves on one
# placement and 1,359 of about 12 registers on the next, whose tree took
# 136 um2 more.
export CTS_ARGS = -max_skew 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_buffer {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L} \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 40
