# Coverage engine build: synthesis and layout of the lane and the top
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Cells kept out of layout as in synthesis. This list has to reach the flow
# from the command line, since the platform sets the variable over the
# design's own.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*

# Hook scripts that both levels share
FLOW_HOOKS = flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/place_repair.tcl \
             flow/common/post_cts.tcl

LANE_RTL ?= rtl/cov_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/cov_lane*.sv))
ENGINE_RTL ?= rtl/cov_pkg.sv $(filter-out rtl/cov_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The top takes the lane as a black box and the macros by their Liberty views
ENGINE_MACROS = fakeram_256x128 fakeregfile_128x64
build/cov_engine/synth/cov_engine.v: export SYNTH_BLACKBOXES = cov_lane
build/cov_engine/synth/cov_engine.v: export SYNTH_EXTRA_LIBS = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
build/cov_engine/synth/cov_engine.v: export SYNTH_EXTRA_LEFS = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: all pin-order check-cases lane-views
all: place-cov_lane

# Pin order of the top
pin-order: constraints/cov_engine.pins
constraints/cov_engine.pins: scripts/pin_order.tcl
	tclsh scripts/pin_order.tcl > $@

# Stages of one level: synthesis, the stock flow's netlist load, floorplan,
# placement, then a DEF of the placed design
define level
$(1)_RESULTS = build/$(1)/results/asap7/$(1)/base
$(1)_FLOW = flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $(FLOW_HOOKS)

synth-$(1): build/$(1)/synth/$(1).v
build/$(1)/synth/$(1).v: $(2) constraints/$(1).sdc tools/synth.tcl
	$$(call synth_netlist,$(1),$$@,constraints/$(1).sdc,$(2))
	grep -A3 "^cells " build/$(1)/synth/synth.log

$$($(1)_RESULTS)/1_synth.odb: build/$(1)/synth/$(1).v constraints/$(1).sdc flow/$(1)/config.mk
	mkdir -p $$($(1)_RESULTS)
	cp $$< $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_FLOW) $(3)
	$$(call orfs,$(1),do-floorplan)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_FLOW)
	$$(call orfs,$(1),do-place)

build/$(1)/%.def: $$($(1)_RESULTS)/%.odb flow/common/write_def.tcl
	DATABASE=$$< DEF=$$@ $$(call pnr_script,flow/common/write_def.tcl)

# Floorplan and scan targets on both DEFs
.PHONY: synth-$(1) place-$(1) timing-$(1) early-$(1)
place-$(1): build/$(1)/3_place.def build/$(1)/2_floorplan.def
	DEF=build/$(1)/2_floorplan.def STAGE=floorplan LEVEL=$(1) $$(call pnr_script,scripts/floorplan_check.tcl)
	DEF=build/$(1)/3_place.def STAGE=place LEVEL=$(1) $$(call pnr_script,scripts/floorplan_check.tcl)

# Placed timing of each mode at the slow corner
timing-$(1): build/$(1)/timing/place_func.rpt build/$(1)/timing/place_shift.rpt
build/$(1)/timing/place_%.rpt: $$($(1)_RESULTS)/3_place.odb constraints/$(1).sdc flow/common/report_timing.tcl
	mkdir -p $$(dir $$@)
	DATABASE=$$< MODE=$$* SDC=constraints/$(1).sdc $$(call pnr_script,flow/common/report_timing.tcl) > $$@

# Constraints and taps against the locked limits, on the placed DEF
early-$(1): build/$(1)/3_place.def
	signoff run signoff/$(1).toml --early $$< -j $(THREADS)
endef

$(eval $(call level,cov_lane,$(LANE_RTL),))
$(eval $(call level,cov_engine,$(ENGINE_RTL),constraints/cov_engine.pins))

# Lane views for the top: abstract, and a timing model of each corner
lane-views: build/cov_lane/cov_lane.lef $(foreach corner,slow typical fast,build/cov_lane/cov_lane_$(corner).lib)
build/cov_lane/cov_lane.lef build/cov_lane/cov_lane_slow.lib &: $(cov_lane_RESULTS)/3_place.odb constraints/cov_lane.sdc flow/common/write_views.tcl
	LANE_VIEWS=1 BLOCK=cov_lane CORNER_NAME=slow DATABASE=$< SDC=constraints/cov_lane.sdc \
	  LIB=build/cov_lane/cov_lane_slow.lib LEF=build/cov_lane/cov_lane.lef $(call pnr_script,flow/common/write_views.tcl)
build/cov_lane/cov_lane_typical.lib build/cov_lane/cov_lane_fast.lib: build/cov_lane/cov_lane_%.lib: $(cov_lane_RESULTS)/3_place.odb constraints/cov_lane.sdc flow/common/write_views.tcl
	LANE_VIEWS=1 BLOCK=cov_lane CORNER_NAME=$* DATABASE=$< SDC=constraints/cov_lane.sdc \
	  LIB=$@ $(call pnr_script,flow/common/write_views.tcl)

# The floorplan check must fail on a known bad layout
check-cases: build/cov_lane/3_place.def
	! CASE=tests/cases/floorplan_check/lane_pin_north.tcl DEF=$< STAGE=place LEVEL=cov_lane \
	  $(call pnr_script,scripts/floorplan_check.tcl)

