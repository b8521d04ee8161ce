# The tall outline: make OUTLINE=tall builds the portrait derivative of the
# 1.125 GHz top, cov_engine_tall, over the released lane. Its netlist is
# synthesized in its own folder from the release's sources and constraints,
# and must equal the release top's byte for byte. Its lane views are the
# 1.125 GHz build's own files, but for an abstract that also allows the
# mirrored orientation of the south row.
TALL_LANE_ABSTRACT = build/cov_engine_tall/lane_views/cov_lane.lef
TALL_CHECKS = build/cov_engine_tall/checks

# The released abstract with a SYMMETRY X line after its CLASS line
$(TALL_LANE_ABSTRACT): build/cov_lane/cov_lane.lef
	mkdir -p $(dir $@)
	awk '{print} /^  CLASS BLOCK ;$$/ && !done {print "  SYMMETRY X ;"; done = 1} END {exit !done}' $< > $@

# The derivative reads the 1.125 GHz build's timing views and stream where
# they are, and an abstract that is the released one but for the added line
# tall_abstract FILE: the abstract less its SYMMETRY line is the released one
tall_abstract = test "$$(grep -vx '  SYMMETRY X ;' $(1) | sha256sum)" = "$$(sha256sum < build/cov_lane/cov_lane.lef)" && \
  grep -qx '  SYMMETRY X ;' $(1)

.PHONY: check-tall-lane-views check-tall-lane-views-fails check-tall-netlist check-tall-netlist-fails
check-tall-lane-views: $(TALL_LANE_ABSTRACT) build/cov_lane/6_final.gds build/cov_lane/cov_lane_slow.lib
	$(call tall_abstract,$<)
	grep -Fx 'lib = { slow = "build/cov_lane/cov_lane_slow.lib", typical = "build/cov_lane/cov_lane_typical.lib", fast = "build/cov_lane/cov_lane_fast.lib" }' \
	  signoff/cov_engine_tall.toml
	grep -Fx 'gds = "build/cov_lane/6_final.gds"' signoff/cov_engine_tall.toml
	grep -Fx 'LANE_VIEWS = $$(PROJECT_DIR)/build/cov_lane' flow/cov_engine_tall/config.mk
	sha256sum build/cov_lane/cov_lane.lef $< build/cov_lane/cov_lane_*.lib build/cov_lane/6_final.gds

# The same check on an abstract with one pin shape moved must fail
check-tall-lane-views-fails: $(TALL_LANE_ABSTRACT)
	mkdir -p $(TALL_CHECKS)
	awk '/^ *RECT / && !done {sub(/RECT +[0-9.]+/, "RECT 0.001"); done = 1} {print}' $< > $(TALL_CHECKS)/moved_pin.lef
	! ( $(call tall_abstract,$(TALL_CHECKS)/moved_pin.lef) )

# The committed pin-order file is its generator's output
.PHONY: check-tall-pin-order
check-tall-pin-order:
	tclsh scripts/pin_order_tall.tcl | diff - constraints/cov_engine_tall.pins

# The derivative's synthesized top against the release top's
check-tall-netlist: build/cov_engine_tall/synth/cov_engine.v build/cov_engine/synth/cov_engine.v
	cmp $^
	@echo "check-tall-netlist: $< equals build/cov_engine/synth/cov_engine.v"

# The same comparison must fail on a copy with one gate changed
check-tall-netlist-fails: build/cov_engine_tall/synth/cov_engine.v build/cov_engine/synth/cov_engine.v
	mkdir -p $(TALL_CHECKS)
	tclsh tests/cases/equivalence/swap_gate.tcl $< $(TALL_CHECKS)/swapped_gate.v
	! cmp $(TALL_CHECKS)/swapped_gate.v build/cov_engine/synth/cov_engine.v

# The floorplan check of the tall outline must fail on pins out of order, a
# pin on the wrong edge, a lane out of its column with a wide channel, a cell
# in a channel, and a die too wide for its area, aspect and utilization
TALL_FLOORPLAN_FAILS = $(TALL_CHECKS)/floorplan
# tall_floorplan_fails CASE,STAGE,TEXT
tall_floorplan_fails = ! CASE=tests/cases/floorplan_check/$(1).tcl DEF=build/cov_engine_tall/$(if $(filter floorplan,$(2)),2_floorplan,3_place).def \
  STAGE=$(2) LEVEL=cov_engine $(call pnr_script,scripts/floorplan_check.tcl) > $(TALL_FLOORPLAN_FAILS)/$(1).log && \
  grep "$(3)" $(TALL_FLOORPLAN_FAILS)/$(1).log

.PHONY: check-tall-floorplan-fails
check-tall-floorplan-fails: build/cov_engine_tall/2_floorplan.def build/cov_engine_tall/3_place.def
	mkdir -p $(TALL_FLOORPLAN_FAILS)
	$(call tall_floorplan_fails,tall_pins_swapped,place,FAIL: 901 pins in the order of .*tri_data\[1\] not below)
	$(call tall_floorplan_fails,tall_pin_north,place,FAIL: 901 signal pins on their edges and layers: not {cov_ready)
	$(call tall_floorplan_fails,tall_lane_moved,place,FAIL: lanes in two rows .*south channel 1 is 11.070 um)
	$(call tall_floorplan_fails,tall_cell_in_channel,place,FAIL: 1 cells in the lane channels)
	$(call tall_floorplan_fails,tall_die_wide,floorplan,FAIL: die area .* target at most 141500.0)
	grep "FAIL: die height over width" $(TALL_FLOORPLAN_FAILS)/tall_die_wide.log
	grep "FAIL: utilization" $(TALL_FLOORPLAN_FAILS)/tall_die_wide.log

# Pins, pin order, outline and macros of the routed derivative
.PHONY: floorplan-final-cov_engine tall-own
floorplan-final-cov_engine: build/cov_engine$(G)/6_final.def
	DEF=$< STAGE=final LEVEL=cov_engine $(call pnr_script,scripts/floorplan_check.tcl)

# The derivative's own checks after its sign-off: netlist and lane views,
# floorplan on the routed layout and on bad inputs, clock insertion and the
# worst paths
tall-own: check-tall-pin-order check-tall-netlist check-tall-netlist-fails check-tall-lane-views check-tall-lane-views-fails \
          floorplan-final-cov_engine check-tall-floorplan-fails clock-paths worst-paths
