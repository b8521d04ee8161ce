rtl/cov_pkg.sv
rtl/bin_sram.sv
rtl/clock_gate.sv
rtl/cov_apb.sv
rtl/cov_apb_core.sv
rtl/cov_apb_regs.sv
rtl/cov_bank.sv
rtl/cov_bin_manager.sv
rtl/cov_binner.sv
rtl/cov_data_reg.sv
rtl/cov_dispatch.sv
rtl/cov_drain.sv
rtl/cov_engine.sv
rtl/cov_frontend.sv
rtl/cov_input.sv
rtl/cov_lane.sv
rtl/cov_lane_csa.sv
rtl/cov_lane_products.sv
rtl/cov_merge.sv
rtl/cov_reset.sv
rtl/cov_revision.sv
rtl/reset_bypass.sv
rtl/sync_2ff.sv
macros/fakeram_256x128.v
macros/fakeregfile_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tb/cov_engine_tb.sv
