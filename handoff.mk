# Hand-off views for chip integration: make handoff
#
# Both levels' GDS, abstract, Liberty of each corner, netlist, parasitics and
# constraints of each mode, and the pin-order file, gathered in build/handoff,
# those of a derivative in its own folder (build/handoff_tall,
# build/handoff_m64, build/handoff_compact) and those of the 1.25 GHz grade in
# build/handoff_1250 under the same names. The tall outline hands off the
# lane's abstract that allows the mirrored orientation.
# Each Liberty view is written in a session of its own, from constraints
# without the clocks' driving cell. The constraints of each mode keep it, as
# sign-off does. make handoff-readback times each level again from these
# files alone and sets the result beside sign-off's.

HANDOFF = build/handoff$(G)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
LANE_FINAL = $(cov_lane_RESULTS)
ENGINE_FINAL = $(cov_engine_RESULTS)

HANDOFF_FILES = \
  $(foreach level,cov_lane cov_engine,$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef)) \
  $(HANDOFF)/cov_engine.pins

# Sign-off run of each level, whose extraction is handed off
HANDOFF_SIGNOFF_cov_lane = build/signoff/cov_lane$(LG)
HANDOFF_SIGNOFF_cov_engine = build/signoff/cov_engine$(G)

.PHONY: handoff handoff-readback check-handoff-fails
handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF)"
ifeq ($(GRADE)$(OUTLINE)$(MEMORY),)
	$(MAKE) --no-print-directory OUTLINE=tall handoff
	$(MAKE) --no-print-directory MEMORY=m64 handoff
	$(MAKE) --no-print-directory OUTLINE=compact handoff
	$(MAKE) --no-print-directory GRADE=1250 handoff
endif

# The lane's views are the ones that the top was built with
$(HANDOFF)/cov_lane.lef: $(if $(filter tall,$(OUTLINE)),$(TALL_LANE_ABSTRACT),build/cov_lane$(LG)/cov_lane.lef)
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/cov_lane_%.lib: build/cov_lane$(LG)/cov_lane_%.lib
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/cov_lane.gds: build/cov_lane$(LG)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

# The top's views, from its final database and extraction
$(HANDOFF)/cov_engine.gds: build/cov_engine$(G)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

# Parasitics of each corner from sign-off's own extraction. The flow's single
# extraction read the top's worst setup 8 ps better than sign-off did.
corner_speed = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
$(HANDOFF)/cov_lane_%.spef: $(HANDOFF_SIGNOFF_cov_lane)/report.json
	mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF_cov_lane)/parasitics/$(call corner_speed,$*).spef $@
$(HANDOFF)/cov_engine_%.spef: $(HANDOFF_SIGNOFF_cov_engine)/report.json
	mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF_cov_engine)/parasitics/$(call corner_speed,$*).spef $@
$(HANDOFF)/cov_engine.lef $(HANDOFF)/cov_engine_slow.lib &: $(ENGINE_FINAL)/6_final.odb $(ENGINE_SDC) flow/common/write_views.tcl
	mkdir -p $(dir $@)
	ENGINE_VIEWS=1 BLOCK=cov_engine CORNER_NAME=slow DATABASE=$< SPEF=$(ENGINE_FINAL)/6_final.spef \
	  EXTRA_LIBS='$(call engine_libs,slow)' SDC=$(ENGINE_SDC) \
	  LIB=$(HANDOFF)/cov_engine_slow.lib LEF=$(HANDOFF)/cov_engine.lef $(call pnr_script,flow/common/write_views.tcl)
$(HANDOFF)/cov_engine_typical.lib $(HANDOFF)/cov_engine_fast.lib: $(HANDOFF)/cov_engine_%.lib: $(ENGINE_FINAL)/6_final.odb $(ENGINE_SDC) flow/common/write_views.tcl
	mkdir -p $(dir $@)
	ENGINE_VIEWS=1 BLOCK=cov_engine CORNER_NAME=$* DATABASE=$< SPEF=$(ENGINE_FINAL)/6_final.spef \
	  EXTRA_LIBS='$(call engine_libs,$*)' SDC=$(ENGINE_SDC) \
	  LIB=$@ $(call pnr_script,flow/common/write_views.tcl)

# Netlists of the final databases, without the physical cells
$(HANDOFF)/cov_lane.v: $(LANE_FINAL)/6_final.odb flow/common/write_netlist.tcl
	mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ $(call pnr_script,flow/common/write_netlist.tcl)
$(HANDOFF)/cov_engine.v: $(ENGINE_FINAL)/6_final.odb flow/common/write_netlist.tcl
	mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ $(call pnr_script,flow/common/write_netlist.tcl)

# Constraints of each mode as sign-off times them, written by the timer at the
# slow corner on the final extraction, so that the port budgets name their
# reference registers. The views' variables would drop the clocks' driving
# cell, so they are cleared.
# write_mode_sdc LEVEL,SPEF,MACRO_LIBS
write_mode_sdc = mkdir -p $(dir $@) $(HANDOFF)/logs && \
  env -u LANE_VIEWS -u ENGINE_VIEWS MODE=$* CORNER_NAME=slow DATABASE=$< SPEF=$(2) EXTRA_LIBS='$(3)' SDC=$(SDC_$(1)) \
  OUT=$@ $(call pnr_script,flow/common/write_mode_sdc.tcl) | tee $(HANDOFF)/logs/$(notdir $@).log | grep "^write_mode_sdc: "
$(HANDOFF)/cov_lane_func.sdc $(HANDOFF)/cov_lane_shift.sdc: $(HANDOFF)/cov_lane_%.sdc: $(LANE_FINAL)/6_final.odb \
    $(HANDOFF)/cov_lane_slow.spef constraints/cov_lane$(LG).sdc flow/common/write_mode_sdc.tcl
	$(call write_mode_sdc,cov_lane,$(HANDOFF)/cov_lane_slow.spef,)
$(HANDOFF)/cov_engine_func.sdc $(HANDOFF)/cov_engine_shift.sdc: $(HANDOFF)/cov_engine_%.sdc: $(ENGINE_FINAL)/6_final.odb \
    $(HANDOFF)/cov_engine_slow.spef $(ENGINE_SDC) build/cov_lane$(LG)/cov_lane_slow.lib flow/common/write_mode_sdc.tcl
	$(call write_mode_sdc,cov_engine,$(HANDOFF)/cov_engine_slow.spef,$(call engine_libs,slow))

# Checks on bad inputs
# The written file's check must fail on the committed constraints, which
# source sign-off's procedures and read the mode, on a file without a clock,
# and on the views' branch, which drops the clock's driving cell. The
# read-back must fail without sign-off's figure and without a clock.
HANDOFF_CHECKS = $(HANDOFF)/checks
check-handoff-fails: $(LANE_FINAL)/6_final.odb $(HANDOFF)/cov_lane.v $(HANDOFF)/cov_lane_slow.spef
	mkdir -p $(HANDOFF_CHECKS)/no_signoff
	! CHECK_ONLY=constraints/cov_lane$(LG).sdc $(call pnr_script,flow/common/write_mode_sdc.tcl) > $(HANDOFF_CHECKS)/committed.log
	grep "write_mode_sdc: .* sources a script" $(HANDOFF_CHECKS)/committed.log
	grep "write_mode_sdc: .* contains SIGNOFF_MODE" $(HANDOFF_CHECKS)/committed.log
	! CHECK_ONLY=/dev/null $(call pnr_script,flow/common/write_mode_sdc.tcl) > $(HANDOFF_CHECKS)/empty.log
	grep "write_mode_sdc: .* has no create_clock" $(HANDOFF_CHECKS)/empty.log
	! LANE_VIEWS=1 MODE=func CORNER_NAME=slow DATABASE=$< SPEF=$(HANDOFF)/cov_lane_slow.spef SDC=constraints/cov_lane$(LG).sdc \
	  OUT=$(HANDOFF_CHECKS)/views.sdc $(call pnr_script,flow/common/write_mode_sdc.tcl) > $(HANDOFF_CHECKS)/views.log
	grep "write_mode_sdc: .* has no driving cell on clock port clk" $(HANDOFF_CHECKS)/views.log
	! LEVEL=cov_lane MODE=func CORNER_NAME=slow SIGNOFF=$(HANDOFF_CHECKS)/no_signoff \
	  $(call pnr_script,flow/common/read_back_sdc.tcl) > $(HANDOFF_CHECKS)/no_signoff.log
	grep "read_back_sdc: no setup slack" $(HANDOFF_CHECKS)/no_signoff.log
	! LEVEL=cov_lane MODE=func CORNER_NAME=slow NETLIST=$(HANDOFF)/cov_lane.v SPEF=$(HANDOFF)/cov_lane_slow.spef SDC=/dev/null \
	  $(call pnr_script,flow/common/read_back_sdc.tcl) > $(HANDOFF_CHECKS)/no_clock.log
	grep "read_back_sdc: .* no constrained path" $(HANDOFF_CHECKS)/no_clock.log

# Pin order
$(HANDOFF)/cov_engine.pins: $(ENGINE_PINS)
	mkdir -p $(dir $@)
	cp $< $@

# Read-back: each level, mode and corner timed in a fresh session from the
# hand-off files alone, against sign-off's figure of the same mode and corner
# from the run in HANDOFF_SIGNOFF_<level>
READBACK_CORNERS = slow fast
READBACK_LOGS = $(foreach level,cov_lane cov_engine,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(READBACK_CORNERS),$(HANDOFF)/readback/$(level)_$(mode)_$(corner).log)))

handoff-readback: $(HANDOFF)/readback.txt
	cat $<

$(HANDOFF)/readback.txt: $(READBACK_LOGS)
	{ echo "# Written by make handoff-readback: worst slack in ps from the hand-off files, then sign-off's and the difference"; \
	  echo "# Sign-off runs: $(foreach level,cov_lane cov_engine,$(HANDOFF_SIGNOFF_$(level)))"; \
	  grep -h "^readback: " $^ | cut -c11-; } > $@

# read_back LEVEL,MACRO_LIBS
read_back = mkdir -p $(dir $@) && \
  LEVEL=$(1) MODE=$(word 1,$(subst _, ,$*)) CORNER_NAME=$(word 2,$(subst _, ,$*)) NETLIST=$(HANDOFF)/$(1).v \
  SPEF=$(HANDOFF)/$(1)_$(word 2,$(subst _, ,$*)).spef SDC=$(HANDOFF)/$(1)_$(word 1,$(subst _, ,$*)).sdc EXTRA_LIBS='$(2)' SIGNOFF=$(HANDOFF_SIGNOFF_$(1)) \
  $(call pnr_script,flow/common/read_back_sdc.tcl) | tee $@ | grep -E "^read(back|_back_sdc): "
$(HANDOFF)/readback/cov_lane_%.log: $(HANDOFF)/cov_lane.v $(foreach corner,$(READBACK_CORNERS),$(HANDOFF)/cov_lane_$(corner).spef) \
                                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/cov_lane_$(mode).sdc) \
                                    $(wildcard $(HANDOFF_SIGNOFF_cov_lane)/report.json) flow/common/read_back_sdc.tcl
	$(call read_back,cov_lane,)
$(HANDOFF)/readback/cov_engine_%.log: $(HANDOFF)/cov_engine.v $(foreach corner,$(READBACK_CORNERS),$(HANDOFF)/cov_engine_$(corner).spef) \
                                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/cov_engine_$(mode).sdc) \
                                      $(foreach corner,$(READBACK_CORNERS),$(HANDOFF)/cov_lane_$(corner).lib) \
                                      $(wildcard $(HANDOFF_SIGNOFF_cov_engine)/report.json) flow/common/read_back_sdc.tcl
	$(call read_back,cov_engine,$(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	  $(HANDOFF)/cov_lane_$(word 2,$(subst _, ,$*)).lib)


# The hand-off timed in the stock OpenSTA, each level, mode and corner in a
# session of sta of its own, against sign-off's figures in readback.txt:
# make handoff-sta
# set against sign-off's figures in readback.txt.

HANDOFF_STA = $(HANDOFF)/sta
HANDOFF_STA_SCRIPT ?= flow/common/time_handoff.tcl
HANDOFF_STA_LEVELS = cov_lane cov_engine
HANDOFF_STA_MODES = func shift
HANDOFF_STA_CORNERS = slow fast
HANDOFF_STA_SPEEDS = SS TT FF
HANDOFF_STA_VTS = RVT LVT SLVT

# The top's port paths count from one reference register at both corners,
# where sign-off picks one per corner, and at the fast corner they land up to
# 7 ps from sign-off's. The check is meant for misread constraints or views,
# which cost far more.
HANDOFF_STA_TOLERANCE ?= 10

# Sequential cells without the condition on the clock gates' falling arc
# The kit's clock gates carry their rising CLK to GCLK arc unconditioned and
# their falling one under "(ENA) + (!ENA * SE)". With scan_en held at 1 that
# condition is always true, and OpenSTA then drops the unconditioned arc as a
# default arc, so no rising clock leaves a gate. Sign-off reads the same copy.
HANDOFF_STA_SEQ ?= $(HANDOFF_STA)/liberty
HANDOFF_STA_SEQ_LIBS = $(foreach vt,$(HANDOFF_STA_VTS),$(foreach speed,$(HANDOFF_STA_SPEEDS),\
  $(HANDOFF_STA)/liberty/asap7sc7p5t_SEQ_$(vt)_$(speed)_nldm_220123.lib))
$(HANDOFF_STA)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	awk '{ if (fall && $$0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/) { print "        "; fall = 0; next } \
	       fall = ($$0 ~ /timing_type : combinational_fall;/); print }' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $$(grep -c 'cell (ICG' $<)

HANDOFF_STA_LOGS = $(foreach level,$(HANDOFF_STA_LEVELS),$(foreach mode,$(HANDOFF_STA_MODES),\
  $(foreach corner,$(HANDOFF_STA_CORNERS),$(HANDOFF_STA)/$(level)_$(mode)_$(corner).log)))

$(HANDOFF_STA)/%.log: $(HANDOFF)/cov_lane.v $(HANDOFF)/cov_engine.v $(HANDOFF_STA_SCRIPT) $(if $(filter $(HANDOFF_STA)/liberty,$(HANDOFF_STA_SEQ)),$(HANDOFF_STA_SEQ_LIBS))
	mkdir -p $(dir $@)
	LEVEL=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) MODE=$(word 3,$(subst _, ,$*)) \
	  CORNER_NAME=$(word 4,$(subst _, ,$*)) HANDOFF=$(HANDOFF) SEQ_DIR=$(HANDOFF_STA_SEQ) \
	  ENDPOINTS=$(HANDOFF_STA)/$*.ends sta -exit -no_splash -threads 1 $(HANDOFF_STA_SCRIPT) > $@

.PHONY: handoff-sta
handoff-sta: $(HANDOFF_STA_LOGS) $(HANDOFF)/readback.txt
	grep -h "^figures: " $(HANDOFF_STA_LOGS) | cut -c10- > $(HANDOFF_STA)/figures.txt
	awk -v tolerance=$(HANDOFF_STA_TOLERANCE) ' \
	  FNR == NR { if (!/^#/) { setup[$$1 " " $$2 " " $$3] = $$6; hold[$$1 " " $$2 " " $$3] = $$10 }; next } \
	  { key = $$1 " " $$2 " " $$3; \
	    if (!(key in setup)) { print "handoff-sta: " key " missing from readback.txt"; failed = 1; next } \
	    setup_gap = $$5 - setup[key]; hold_gap = $$7 - hold[key]; \
	    bad = (setup_gap > tolerance || -setup_gap > tolerance || hold_gap > tolerance || -hold_gap > tolerance); \
	    printf "handoff-sta: %-10s %-5s %-4s setup %8.2f %8.2f %7.2f  hold %6.2f %6.2f %6.2f%s\n", \
	      $$1, $$2, $$3, $$5, setup[key], setup_gap, $$7, hold[key], hold_gap, bad ? "  FAIL" : ""; \
	    failed = failed || bad } \
	  END { exit failed }' $(HANDOFF)/readback.txt $(HANDOFF_STA)/figures.txt

# The same check on the kit's own sequential libraries must fail in shift mode
.PHONY: check-handoff-sta-fails
check-handoff-sta-fails:
	mkdir -p $(HANDOFF_STA)_kit
	! $(MAKE) --no-print-directory handoff-sta HANDOFF_STA=$(HANDOFF_STA)_kit HANDOFF_STA_SEQ=$(PLATFORM_DIR)/lib/NLDM \
	  > $(HANDOFF_STA)_kit/check.log 2>&1
	grep "handoff-sta: cov_lane .* shift .*FAIL" $(HANDOFF_STA)_kit/check.log
