# Hand-off views for chip integration: make handoff
#
# Both levels' GDS, abstract, Liberty of each corner, netlist, parasitics and
# constraints, and the pin-order file, gathered in build/handoff. Each timing
# view is written in a session of its own, from constraints without the
# clocks' driving cell.

HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast
LANE_FINAL = $(cov_lane_RESULTS)
ENGINE_FINAL = $(cov_engine_RESULTS)

HANDOFF_FILES = \
  $(foreach level,cov_lane cov_engine,$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
    $(HANDOFF)/$(level).spef $(HANDOFF)/$(level).sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib)) \
  $(HANDOFF)/cov_engine.pins

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF)"

# The lane's views are the ones that the top was built with
$(HANDOFF)/cov_lane.lef: build/cov_lane/cov_lane.lef
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/cov_lane_%.lib: build/cov_lane/cov_lane_%.lib
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/cov_lane.gds: build/cov_lane/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/cov_lane.v: $(LANE_FINAL)/6_final.odb
	mkdir -p $(dir $@)
	cp $(LANE_FINAL)/6_final.v $@
$(HANDOFF)/cov_lane.spef: $(LANE_FINAL)/6_final.odb
	mkdir -p $(dir $@)
	cp $(LANE_FINAL)/6_final.spef $@

# The top's views, from its final database and extraction
$(HANDOFF)/cov_engine.gds: build/cov_engine/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/cov_engine.v: $(ENGINE_FINAL)/6_final.odb
	mkdir -p $(dir $@)
	cp $(ENGINE_FINAL)/6_final.v $@
$(HANDOFF)/cov_engine.spef: $(ENGINE_FINAL)/6_final.odb
	mkdir -p $(dir $@)
	cp $(ENGINE_FINAL)/6_final.spef $@
$(HANDOFF)/cov_engine.lef $(HANDOFF)/cov_engine_slow.lib &: $(ENGINE_FINAL)/6_final.odb constraints/cov_engine.sdc flow/common/write_views.tcl
	mkdir -p $(dir $@)
	ENGINE_VIEWS=1 BLOCK=cov_engine CORNER_NAME=slow DATABASE=$< SPEF=$(ENGINE_FINAL)/6_final.spef \
	  EXTRA_LIBS='$(call engine_libs,slow)' SDC=constraints/cov_engine.sdc \
	  LIB=$(HANDOFF)/cov_engine_slow.lib LEF=$(HANDOFF)/cov_engine.lef $(call pnr_script,flow/common/write_views.tcl)
$(HANDOFF)/cov_engine_typical.lib $(HANDOFF)/cov_engine_fast.lib: $(HANDOFF)/cov_engine_%.lib: $(ENGINE_FINAL)/6_final.odb constraints/cov_engine.sdc flow/common/write_views.tcl
	mkdir -p $(dir $@)
	ENGINE_VIEWS=1 BLOCK=cov_engine CORNER_NAME=$* DATABASE=$< SPEF=$(ENGINE_FINAL)/6_final.spef \
	  EXTRA_LIBS='$(call engine_libs,$*)' SDC=constraints/cov_engine.sdc \
	  LIB=$@ $(call pnr_script,flow/common/write_views.tcl)

# Constraints by level, and the pin order
$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/cov_engine.pins: constraints/cov_engine.pins
	mkdir -p $(dir $@)
	cp $< $@
