# Sources of the 1.25 GHz grade. The files that differ from the 1.125 GHz
# engine are in rtl_1250; every other file is the release's own.
GRADE_FILES = cov_pkg.sv cov_lane.sv cov_input.sv cov_binner.sv cov_bin_manager.sv cov_frontend.sv cov_merge.sv \
  cov_drain.sv cov_apb_core.sv

grade_file = $(if $(filter $(1),$(GRADE_FILES)),rtl_1250,rtl)/$(1)

LANE_RTL = $(foreach file,cov_pkg.sv clock_gate.sv cov_lane_csa.sv cov_lane_products.sv cov_lane.sv,$(call grade_file,$(file)))
ENGINE_RTL = $(foreach file,cov_pkg.sv bin_sram.sv clock_gate.sv cov_apb.sv cov_apb_core.sv cov_apb_regs.sv cov_bank.sv \
  cov_bin_manager.sv cov_binner.sv cov_data_reg.sv cov_dispatch.sv cov_drain.sv cov_engine.sv cov_frontend.sv \
  cov_input.sv cov_lane.sv cov_lane_csa.sv cov_lane_products.sv cov_merge.sv cov_reset.sv cov_revision.sv \
  reset_bypass.sv sync_2ff.sv,$(call grade_file,$(file)))
