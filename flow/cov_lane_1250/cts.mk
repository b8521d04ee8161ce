# Clock tree
# Port budgets follow the tree, so the SDC is read again after it and the
# setup repair of the tree step runs from the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/cov_lane_1250/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl

# Insertion delay
# The top balances its registers against the lane's insertion, so every
# picosecond of it costs derate on both levels. Strong LVT buffers alone give
# the tree one level fewer than the builder's own mix of small RVT cells, and
# the stronger gate takes the buffer level behind each gate. On the grade's
# placement the insertion at SS fell from 235 to 188 ps and the hold buffers
# from 2,010 to 1,683. Skew rose from 26 to 31 ps, and the port registers
# stay within 19 ps of the mean.
# The leaf buffers are BUFx10, whose input capacitance is half that of
# BUFx12f and whose internal energy is four fifths of it. On release 1.2's
# placement that took the lane from 8.81 to 8.55 mW in the sustained case,
# with the insertion at 184.5 ps instead of 185.4. BUFx8 leaves saved 0.17
# mW but put the insertion at 191.5 ps.
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_buffer BUFx10_ASAP7_75t_L
