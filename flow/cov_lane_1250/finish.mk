# Final report
# The flow's own drop analysis, at the slow corner's supply, is a first look;
# sign-off judges the drop with the workload's power.
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# Register Vt recovery on the routed lane, keeping the setup margin that
# repair aimed at
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/cov_lane_1250/power_recovery.tcl
export RECOVERY_SETUP = 20
