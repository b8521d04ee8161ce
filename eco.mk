# Metal-only ECO trials: make eco, then make eco-scan-sim and make eco-signoff
#
# Each level's trial starts from the routed database of the build
# (6_1_fill.odb, before the final report) and is a variant of that level in
# the flow (FLOW_VARIANT = trial). The trial's RTL is a copy of rtl/ and tb/
# with the committed patches applied, which synthesis reads for the
# equivalence of the variant. The change to the layout is the committed Tcl in
# eco/, which takes spare cells and rewires pins only.

ECO = trial
ECO_TREE = build/eco/$(ECO)
ECO_PATCHES = eco/cov_lane_$(ECO).patch eco/cov_engine_$(ECO).patch
eco_results = build/$(1)/results/asap7/$(1)/$(ECO)
ECO_LAYERS_cov_lane = M2 M5
ECO_LAYERS_cov_engine = M2 M7

# Routing layers of the stage, and the flow's pattern of synchronizer first
# stages, after which the stage stitches no flop
eco_synchronizer_first = $(shell sed -n 's/^export SCAN_SYNCHRONIZER_FIRST = //p' flow/$(1)/config.mk)
eco_settings = ECO_LAYERS='$(ECO_LAYERS_$(1))' ECO_SYNCHRONIZER_FIRST='$(call eco_synchronizer_first,$(1))'

.PHONY: eco eco-rtl eco-cov_lane eco-cov_engine eco-views eco-signoff eco-signoff-cov_lane eco-signoff-cov_engine
eco: eco-cov_lane eco-cov_engine eco-views

# Trial RTL and benches
eco-rtl: $(ECO_TREE)/patched
$(ECO_TREE)/patched: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) && cp -r rtl tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Trial synthesis, the reference of the variant's equivalence
eco_rtl = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(1))
build/cov_lane/$(ECO)/synth/cov_lane.v: $(ECO_TREE)/patched constraints/cov_lane.sdc tools/synth.tcl
	$(call synth_netlist,cov_lane,$@,constraints/cov_lane.sdc,$(call eco_rtl,$(LANE_RTL)))
build/cov_engine/$(ECO)/synth/cov_engine.v: export SYNTH_BLACKBOXES = cov_lane
build/cov_engine/$(ECO)/synth/cov_engine.v: export SYNTH_EXTRA_LIBS = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
build/cov_engine/$(ECO)/synth/cov_engine.v: export SYNTH_EXTRA_LEFS = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
build/cov_engine/$(ECO)/synth/cov_engine.v: $(ECO_TREE)/patched constraints/cov_engine.sdc tools/synth.tcl
	$(call synth_netlist,cov_engine,$@,constraints/cov_engine.sdc,$(call eco_rtl,$(ENGINE_RTL)))

# The change on the routed database, then the flow's final report and stream
# of the variant. The top's variant reads the lane variant's views and
# stream.
ECO_FLOW_cov_engine = LANE_VIEWS=$(CURDIR)/build/cov_lane/$(ECO) ADDITIONAL_GDS=$(CURDIR)/build/cov_lane/$(ECO)/6_final.gds
define eco_level
eco-$(1): build/$(1)/$(ECO)/6_final.def build/$(1)/$(ECO)/6_final.gds build/$(1)/$(ECO)/synth/$(1).v \
          build/$(1)/$(ECO)/layers.txt

# Layers whose wires or vias changed on the rerouted nets
build/$(1)/$(ECO)/layers.txt: build/$(1)/6_final.def build/$(1)/$(ECO)/6_final.def scripts/eco_layers.py
	python3 scripts/eco_layers.py $$(wordlist 1,2,$$^) $(call eco_results,$(1))/eco.log | tee $$@

$(call eco_results,$(1))/6_1_fill.odb: $$($(1)_RESULTS)/6_1_fill.odb eco/$(1)_$(ECO).tcl flow/common/eco.tcl flow/$(1)/config.mk $(2)
	mkdir -p $$(dir $$@)
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc $$(dir $$@)
	start=$$$$SECONDS; ECO_START=$$< ECO_CHANGE=eco/$(1)_$(ECO).tcl ECO_OUTPUT=$$@ $$(call eco_settings,$(1)) \
	  $$(call pnr_script,flow/common/eco.tcl) > $$(dir $$@)eco.log 2>&1 || { tail -20 $$(dir $$@)eco.log; exit 1; }; \
	  echo "eco $(1): $$$$((SECONDS - start)) s" >> $$(dir $$@)eco.log
	grep "^eco: " $$(dir $$@)eco.log

$(call eco_results,$(1))/6_final.odb: $(call eco_results,$(1))/6_1_fill.odb
	$$(call orfs,$(1),FLOW_VARIANT=$(ECO) $$(ECO_FLOW_$(1)) do-6_report)

$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.odb
	$$(call orfs,$(1),FLOW_VARIANT=$(ECO) $$(ECO_FLOW_$(1)) do-gds)

build/$(1)/$(ECO)/6_final.def: $(call eco_results,$(1))/6_final.odb
	mkdir -p $$(dir $$@)
	cp $(call eco_results,$(1))/6_final.def $$@
build/$(1)/$(ECO)/6_final.gds: $(call eco_results,$(1))/6_final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(eval $(call eco_level,cov_lane,))
$(eval $(call eco_level,cov_engine,$(foreach view,cov_lane.lef cov_lane_slow.lib cov_lane_typical.lib cov_lane_fast.lib 6_final.gds,build/cov_lane/$(ECO)/$(view))))

# Views of the lane variant for the top's variant
LANE_ECO_RESULTS = $(call eco_results,cov_lane)
build/cov_lane/$(ECO)/cov_lane.lef build/cov_lane/$(ECO)/cov_lane_slow.lib &: $(LANE_ECO_RESULTS)/6_final.odb constraints/cov_lane.sdc flow/common/write_views.tcl
	LANE_VIEWS=1 BLOCK=cov_lane CORNER_NAME=slow DATABASE=$< SPEF=$(LANE_ECO_RESULTS)/6_final.spef SDC=constraints/cov_lane.sdc \
	  LIB=build/cov_lane/$(ECO)/cov_lane_slow.lib LEF=build/cov_lane/$(ECO)/cov_lane.lef $(call pnr_script,flow/common/write_views.tcl)
build/cov_lane/$(ECO)/cov_lane_typical.lib build/cov_lane/$(ECO)/cov_lane_fast.lib: build/cov_lane/$(ECO)/cov_lane_%.lib: $(LANE_ECO_RESULTS)/6_final.odb constraints/cov_lane.sdc flow/common/write_views.tcl
	LANE_VIEWS=1 BLOCK=cov_lane CORNER_NAME=$* DATABASE=$< SPEF=$(LANE_ECO_RESULTS)/6_final.spef SDC=constraints/cov_lane.sdc \
	  LIB=$@ $(call pnr_script,flow/common/write_views.tcl)

# Views of the top's variant, on the lane variant's Liberty
ENGINE_ECO_RESULTS = $(call eco_results,cov_engine)
eco_engine_libs = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) build/cov_lane/$(ECO)/cov_lane_$(1).lib
eco-views: build/cov_engine/$(ECO)/cov_engine.lef $(foreach corner,slow typical fast,build/cov_engine/$(ECO)/cov_engine_$(corner).lib)
build/cov_engine/$(ECO)/cov_engine.lef build/cov_engine/$(ECO)/cov_engine_slow.lib &: $(ENGINE_ECO_RESULTS)/6_final.odb build/cov_lane/$(ECO)/cov_lane_slow.lib \
    constraints/cov_engine.sdc flow/common/write_views.tcl
	ENGINE_VIEWS=1 BLOCK=cov_engine CORNER_NAME=slow DATABASE=$< SPEF=$(ENGINE_ECO_RESULTS)/6_final.spef \
	  EXTRA_LIBS='$(call eco_engine_libs,slow)' SDC=constraints/cov_engine.sdc \
	  LIB=build/cov_engine/$(ECO)/cov_engine_slow.lib LEF=build/cov_engine/$(ECO)/cov_engine.lef $(call pnr_script,flow/common/write_views.tcl)
build/cov_engine/$(ECO)/cov_engine_typical.lib build/cov_engine/$(ECO)/cov_engine_fast.lib: build/cov_engine/$(ECO)/cov_engine_%.lib: \
    $(ENGINE_ECO_RESULTS)/6_final.odb build/cov_lane/$(ECO)/cov_lane_%.lib constraints/cov_engine.sdc flow/common/write_views.tcl
	ENGINE_VIEWS=1 BLOCK=cov_engine CORNER_NAME=$* DATABASE=$< SPEF=$(ENGINE_ECO_RESULTS)/6_final.spef \
	  EXTRA_LIBS='$(call eco_engine_libs,$*)' SDC=constraints/cov_engine.sdc \
	  LIB=$@ $(call pnr_script,flow/common/write_views.tcl)

# Sign-off of each variant, frozen against the build's routed layout. The
# top's levels check reads the lane variant's run.
ECO_SIGNOFF_FLAGS =
eco-signoff: eco-signoff-cov_lane eco-signoff-cov_engine
eco-signoff-cov_lane: eco-cov_lane build/cov_lane/6_final.def
	signoff run signoff/cov_lane_$(ECO).toml -j $(THREADS) $(ECO_SIGNOFF_FLAGS)
eco-signoff-cov_engine: eco-signoff-cov_lane eco-cov_engine build/cov_engine/6_final.def
	signoff run signoff/cov_engine_$(ECO).toml -j $(THREADS) $(ECO_SIGNOFF_FLAGS)

# Scan shift of each variant's final netlist, as the build's own check runs
# it. The top's bench takes the lane variant's netlist for its lanes. The
# variant's chains must hold exactly as many flops more than the build's as
# the stage stitched.
ECO_NETLIST_cov_lane = $(call eco_results,cov_lane)/6_final.v
ECO_NETLIST_cov_engine = build/cov_engine/$(ECO)/simulation/6_final.v
ECO_SCAN_SIM_cov_lane = build/cov_lane/$(ECO)/scan_sim
ECO_SCAN_SIM_cov_engine = build/cov_engine/$(ECO)/scan_sim

build/cov_engine/$(ECO)/simulation/6_final.v: $(ENGINE_ECO_RESULTS)/6_final.odb flow/common/write_netlist.tcl
	mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ $(call pnr_script,flow/common/write_netlist.tcl)

# eco_chains LEVEL,NETLISTS,DIR: flops on each chain of the build's netlists
# against those of the variant's chains.txt in DIR
eco_chains = python3 scripts/scan_bench.py --top $(1) --clocks $(SCAN_CLOCKS_$(1)) --set $(SCAN_SETTINGS_$(1)) \
    --bench $(3)/build_shift_tb.sv $(2) > $(3)/build_chains.txt && \
  stitched=$$(grep -c "^eco: scan " $(call eco_results,$(1))/eco.log || true) && \
  awk -v stitched=$$stitched '$$5 == "flops," {build = FILENAME == ARGV[1]; count[build, $$1] = $$4; total[build] += $$4; \
      if (!build) order[++chains] = $$1} \
    END {for (chain = 1; chain <= chains; chain++) {name = order[chain]; \
        if (count[0, name] != count[1, name]) printf "eco scan: %s %d flops, %d in the build\n", name, count[0, name], count[1, name]}; \
      printf "eco scan: %d flops on the chains, %d in the build, %d stitched\n", total[0], total[1], stitched; \
      exit total[0] - total[1] != stitched}' $(3)/build_chains.txt $(3)/chains.txt

.PHONY: eco-scan-sim eco-scan-sim-cov_lane eco-scan-sim-cov_engine check-eco-scan-fails
eco-scan-sim: eco-scan-sim-cov_lane eco-scan-sim-cov_engine
eco-scan-sim-cov_lane: $(ECO_SCAN_SIM_cov_lane)/passed
eco-scan-sim-cov_engine: $(ECO_SCAN_SIM_cov_engine)/passed

$(ECO_SCAN_SIM_cov_lane)/passed: $(LANE_ECO_RESULTS)/6_final.odb $(cov_lane_RESULTS)/6_final.odb $(SIM_MODELS_cov_lane) \
    scripts/scan_bench.py tools/tools.mk
	$(call scan_shift,cov_lane,$(ECO_NETLIST_cov_lane),$(ECO_SCAN_SIM_cov_lane))
	$(call eco_chains,cov_lane,$(cov_lane_RESULTS)/6_final.v,$(ECO_SCAN_SIM_cov_lane))
	touch $@

$(ECO_SCAN_SIM_cov_engine)/passed: SIM_BLOCKS_cov_engine = $(ECO_NETLIST_cov_lane)
$(ECO_SCAN_SIM_cov_engine)/passed: $(ECO_NETLIST_cov_engine) $(LANE_ECO_RESULTS)/6_final.odb $(cov_engine_RESULTS)/6_final.odb \
    $(cov_lane_RESULTS)/6_final.odb $(SIM_MODELS_cov_engine) scripts/scan_bench.py tools/tools.mk
	$(call scan_shift,cov_engine,$(ECO_NETLIST_cov_engine),$(ECO_SCAN_SIM_cov_engine))
	$(call eco_chains,cov_engine,$(cov_engine_RESULTS)/6_final.v $(cov_lane_RESULTS)/6_final.v,$(ECO_SCAN_SIM_cov_engine))
	touch $@

# The top's change again with the first stitched flop's SE left on its tie
# net, which the trace passes and only the shift finds
ECO_SCAN_FAILS = build/cov_engine/$(ECO)/scan_fails
check-eco-scan-fails: SIM_BLOCKS_cov_engine = $(ECO_NETLIST_cov_lane)
check-eco-scan-fails: $(cov_engine_RESULTS)/6_1_fill.odb tests/cases/eco_scan/enable_tied_low.tcl eco/cov_engine_$(ECO).tcl \
    flow/common/eco.tcl $(LANE_ECO_RESULTS)/6_final.odb $(SIM_MODELS_cov_engine)
	mkdir -p $(ECO_SCAN_FAILS)
	ECO_START=$< ECO_CHANGE=tests/cases/eco_scan/enable_tied_low.tcl ECO_OUTPUT=$(ECO_SCAN_FAILS)/enable_tied_low.odb \
	  $(call eco_settings,cov_engine) $(call pnr_script,flow/common/eco.tcl) > $(ECO_SCAN_FAILS)/eco.log 2>&1 || \
	  { tail -20 $(ECO_SCAN_FAILS)/eco.log; exit 1; }
	grep "^eco: scan \|/SE to" $(ECO_SCAN_FAILS)/eco.log
	DATABASE=$(ECO_SCAN_FAILS)/enable_tied_low.odb NETLIST=$(ECO_SCAN_FAILS)/enable_tied_low.v \
	  $(call pnr_script,flow/common/write_netlist.tcl) > $(ECO_SCAN_FAILS)/netlist.log 2>&1
	! ( $(call scan_shift,cov_engine,$(ECO_SCAN_FAILS)/enable_tied_low.v,$(ECO_SCAN_FAILS)/shift) )
	grep "scan shift: .* mismatches" $(ECO_SCAN_FAILS)/shift/shift.log
