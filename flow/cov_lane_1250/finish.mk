# Final report
# The flow's own drop analysis, at the slow corner's supply, is a first look;
# sign-off judges the drop with the workload's power.
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0
