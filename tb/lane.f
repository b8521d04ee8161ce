rtl/cov_pkg.sv
rtl/clock_gate.sv
rtl/cov_lane_products.sv
rtl/cov_lane_csa.sv
rtl/cov_lane.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/cov_lane_tb.sv
