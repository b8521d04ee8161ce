# Sign-off of both levels from a clean checkout: make signoff, which then
# does the same for the 1.25 GHz grade
#
# Each level is built to GDS, judged by the sign-off command into
# build/signoff/LEVEL (where the top's levels check finds the lane's run), and
# then held to the targets that the command doesn't measure. Any failure
# stops make, so the first failing step is the next work.

.PHONY: signoff signoff-cov_lane signoff-cov_engine own-cov_lane own-cov_engine

# Extra options of both sign-off runs, such as --record to renew the figures
# in runs/signoff.csv, or --release
SIGNOFF_FLAGS =

signoff: signoff-cov_lane signoff-cov_engine flat-timing corner-power $(if $(GRADE),grade-targets check-grade-targets-fails)
	@echo "signoff: both levels and flat timing done"
ifeq ($(GRADE)$(OUTLINE)$(MEMORY),)
	$(MAKE) --no-print-directory OUTLINE=tall signoff
	$(MAKE) --no-print-directory MEMORY=m64 signoff
	$(MAKE) --no-print-directory OUTLINE=compact signoff
	$(MAKE) --no-print-directory GRADE=1250 signoff
endif

# The release bars on a build that make signoff has judged
.PHONY: release
release:
	$(if $(OUTLINE)$(MEMORY),,signoff run signoff/cov_lane$(LG).toml --release -j $(THREADS) --out build/release/cov_lane$(LG))
	signoff run signoff/cov_engine$(G).toml --release -j $(THREADS) --out build/release/cov_engine$(G)
ifeq ($(GRADE)$(OUTLINE)$(MEMORY),)
	$(MAKE) --no-print-directory OUTLINE=tall release
	$(MAKE) --no-print-directory MEMORY=m64 release
	$(MAKE) --no-print-directory OUTLINE=compact release
	$(MAKE) --no-print-directory GRADE=1250 release
endif

# Memory in use on the machine while a level's sign-off runs, sampled every
# 5 s, and its peak, for the run table: two sign-offs of a top side by side
# have run out of the machine's 48 GB
# memory_sampled COMMAND,LEVEL
memory_sampled = mkdir -p build/memory && \
  { while sleep 5; do free -m | awk '/^Mem:/ {print $$3}'; done > build/memory/$(2).samples & } && sampler=$$! && \
  { $(1); status=$$?; kill $$sampler; \
    sort -n build/memory/$(2).samples | tail -n 1 | awk '{printf "memory: $(2): peak %.1f GB in use during sign-off\n", $$1 / 1024}' \
      | tee build/memory/$(2).txt; exit $$status; }

# The derivatives' lane is the release's, which its own build signs off. It
# is signed off here only where that run is missing or older than its stream.
ifeq ($(OUTLINE)$(MEMORY),)
signoff-cov_lane: final-cov_lane
	$(call memory_sampled,signoff run signoff/cov_lane$(LG).toml -j $(THREADS) $(SIGNOFF_FLAGS),cov_lane$(LG))
	$(MAKE) --no-print-directory STAGE=final own-cov_lane
else
signoff-cov_lane: final-cov_lane
	test build/signoff/cov_lane/report.json -nt build/cov_lane/6_final.gds || \
	  { $(call memory_sampled,signoff run signoff/cov_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS),cov_lane) && \
	    $(MAKE) --no-print-directory STAGE=final own-cov_lane; }
endif

# Routed-lane figures: stage balance, latency, fanout, SLVT, equivalence,
# constraints, scan shift and four-state reset
own-cov_lane: stage-slack-cov_lane latency-cov_lane fanout-cov_lane slvt-cov_lane equivalence-cov_lane \
              flow-check-cov_lane scan-sim-cov_lane xcheck-cov_lane

signoff-cov_engine: signoff-cov_lane final-cov_engine
	$(call memory_sampled,signoff run signoff/cov_engine$(G).toml -j $(THREADS) $(SIGNOFF_FLAGS),cov_engine$(G))
	$(MAKE) --no-print-directory STAGE=final own-cov_engine

# Top figures and checks: SLVT, constraints, scan shift, four-state reset and
# the balanced window on the netlists; the mutant proofs of each grade's RTL,
# with the product-bit check of the 1.125 GHz RTL; for the grade the bin sets
# case, the power tables, scan_en at the SE pins and the worst paths
own-cov_engine: slvt-cov_engine flow-check-cov_engine scan-sim-cov_engine xcheck-cov_engine balanced-window-netlist \
                $(if $(OUTLINE)$(MEMORY),,check-mutant-proofs) \
                $(if $(GRADE),check-spare-reach-fails clock-paths check-clock-paths-fails bin-sets check-bin-sets-fails \
                  power-tables check-power-tables-fails scan-enable-paths check-scan-enable-paths-fails \
                  worst-paths check-worst-paths-fails, \
                  $(if $(filter tall,$(OUTLINE)),tall-own,$(if $(filter compact,$(OUTLINE)),compact-own,$(if $(MEMORY),m64-own,check-product-bit-fails))))

# Power of each level at the slow, typical and fast corners, from sign-off's
# activity and extraction of that level. The top adds each lane's own power at
# the same corner and sign-off's allowance for each memory. The memories have
# a typical view only, so their part is an estimate at every corner.
CORNER_POWER = build/corner_power$(G)
POWER_CORNERS = slow typical fast
POWER_SIGNOFF_cov_lane = build/signoff/cov_lane$(LG)
POWER_SIGNOFF_cov_engine = build/signoff/cov_engine$(G)
POWER_NETLIST_cov_lane = $(cov_lane_RESULTS)/6_final.v
POWER_NETLIST_cov_engine = $(cov_engine_RESULTS)/6_final.v
POWER_LOGS = $(foreach level,cov_lane cov_engine,$(foreach corner,$(POWER_CORNERS),$(CORNER_POWER)/$(level)_$(corner).log))

.PHONY: corner-power check-corner-power-fails
corner-power: $(CORNER_POWER)/corner_power.txt
	cat $<

$(CORNER_POWER)/corner_power.txt: $(POWER_LOGS)
	{ echo "# Written by make corner-power: power of each level and corner in mW, and sign-off's figure at typical"; \
	  echo "# Sign-off runs: $(foreach level,cov_lane cov_engine,$(POWER_SIGNOFF_$(level)))"; \
	  grep -h "^corner_power: " $^ | cut -c15-; } > $@

# corner_power LEVEL,EXTRA_LIBS,LIMITS,BLOCKS
corner_power = mkdir -p $(dir $@) && \
  LEVEL=$(1) CORNER_NAME=$* NETLIST=$(POWER_NETLIST_$(1)) SIGNOFF=$(POWER_SIGNOFF_$(1)) SDC=$(SDC_$(1)) \
  EXTRA_LIBS='$(2)' $(if $(3),LIMITS=$(3)) $(if $(4),BLOCKS='$(4)') \
  $(call pnr_script,scripts/corner_power.tcl) | tee $@ | grep "^corner_power: "
$(CORNER_POWER)/cov_lane_%.log: $(POWER_NETLIST_cov_lane) constraints/cov_lane$(LG).sdc scripts/corner_power.tcl \
                                $(wildcard $(POWER_SIGNOFF_cov_lane)/report.json)
	$(call corner_power,cov_lane)
$(CORNER_POWER)/cov_engine_%.log: $(POWER_NETLIST_cov_engine) $(CORNER_POWER)/cov_lane_%.log $(ENGINE_SDC) \
                                  signoff/cov_engine$(G).limits.toml scripts/corner_power.tcl \
                                  $(wildcard $(POWER_SIGNOFF_cov_engine)/report.json)
	$(call corner_power,cov_engine,$(call engine_libs,$*),signoff/cov_engine$(G).limits.toml,cov_lane $(CORNER_POWER)/cov_lane_$*.log)

# The power check must fail on a sign-off folder without the activity, and at
# typical against a sign-off figure 10% above the lane's own
POWER_CHECKS = $(CORNER_POWER)/checks
check-corner-power-fails: $(POWER_NETLIST_cov_lane)
	rm -rf $(POWER_CHECKS) && mkdir -p $(POWER_CHECKS)/no_activity $(POWER_CHECKS)/high_figure
	ln -s $(abspath $(POWER_SIGNOFF_cov_lane))/parasitics $(abspath $(POWER_SIGNOFF_cov_lane))/report.json $(POWER_CHECKS)/no_activity/
	! LEVEL=cov_lane CORNER_NAME=typical NETLIST=$< SIGNOFF=$(POWER_CHECKS)/no_activity SDC=constraints/cov_lane$(LG).sdc \
	  $(call pnr_script,scripts/corner_power.tcl) > $(POWER_CHECKS)/no_activity.log
	grep "corner_power: cov_lane typical: missing .*/activity/activity.tcl" $(POWER_CHECKS)/no_activity.log
	ln -s $(abspath $(POWER_SIGNOFF_cov_lane))/parasitics $(abspath $(POWER_SIGNOFF_cov_lane))/activity $(POWER_CHECKS)/high_figure/
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.1; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(POWER_SIGNOFF_cov_lane)/report.json $(POWER_CHECKS)/high_figure/report.json
	! LEVEL=cov_lane CORNER_NAME=typical NETLIST=$< SIGNOFF=$(POWER_CHECKS)/high_figure SDC=constraints/cov_lane$(LG).sdc \
	  $(call pnr_script,scripts/corner_power.tcl) > $(POWER_CHECKS)/high_figure.log
	grep "corner_power: cov_lane typical: .* by more than 5%" $(POWER_CHECKS)/high_figure.log

# Release 1.3's targets of the grade that the locked limits don't hold: each
# is met, or stands in tb/pending with its figure and cause. Seen to fail on a
# lane report above its power target with no row for it, and on a row for a
# target that is met.
GRADE_TARGETS = build/grade_targets
.PHONY: grade-targets check-grade-targets-fails
grade-targets: power-tables clock-paths flat-timing
	python3 scripts/grade_targets.py build tb/pending

check-grade-targets-fails: power-tables clock-paths flat-timing
	rm -rf $(GRADE_TARGETS) && mkdir -p $(GRADE_TARGETS)/high/signoff/cov_lane_1250
	for folder in cov_lane_1250 cov_engine_1250 power_tables_1250 signoff/cov_engine_1250; do \
	  ln -s $(abspath build)/$$folder $(GRADE_TARGETS)/high/$$folder; done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = 9.0; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' build/signoff/cov_lane_1250/report.json \
	  $(GRADE_TARGETS)/high/signoff/cov_lane_1250/report.json
	grep -v "^cov_lane_1250-power " tb/pending > $(GRADE_TARGETS)/high_pending || true
	! python3 scripts/grade_targets.py $(GRADE_TARGETS)/high $(GRADE_TARGETS)/high_pending > $(GRADE_TARGETS)/high.log
	grep "^grade_targets: cov_lane_1250-power is missed and $(GRADE_TARGETS)/high_pending does not list it" $(GRADE_TARGETS)/high.log
	{ cat tb/pending; echo "cov_lane_1250-setup listed although it is met"; } > $(GRADE_TARGETS)/met_pending
	! python3 scripts/grade_targets.py build $(GRADE_TARGETS)/met_pending > $(GRADE_TARGETS)/met.log
	grep "^grade_targets: cov_lane_1250-setup is met and $(GRADE_TARGETS)/met_pending still lists it" $(GRADE_TARGETS)/met.log
