# Final report and stream
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the mesh there until they have one. The flow's drop
# analysis, at the slow corner's supply, is a first look. Sign-off judges
# the drop with the workload's power.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/cov_engine/final_rc.tcl
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# The routed lane goes into the stream. The kit's memories have no layout,
# so the stream leaves them empty.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/cov_lane/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
