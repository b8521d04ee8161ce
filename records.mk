# Figures for the release record and the integration notes, read from
# sign-off's reports and the routed layouts of the selected grade

# Worst setup and hold paths of each level that has a sign-off folder, five
# of each mode and corner, as text and as a table for a run record.
# WORST_PATHS_SIGNOFF may name another sign-off root, such as a release's.
WORST_PATHS_SIGNOFF ?= build/signoff
WORST_PATHS = build/worst_paths
WORST_PATHS_LEVELS = $(notdir $(wildcard $(foreach level,cov_lane cov_engine,$(WORST_PATHS_SIGNOFF)/$(level)$(G))))

# Each run reads the root given now, so the tables are always written again
.PHONY: worst-paths check-worst-paths-fails records-always
records-always:

worst-paths: $(foreach level,$(WORST_PATHS_LEVELS),$(WORST_PATHS)/$(level).txt)
	@test -n "$(WORST_PATHS_LEVELS)" || \
	  { echo "worst-paths: no sign-off folder of cov_lane$(LG) or cov_engine$(G) in $(WORST_PATHS_SIGNOFF)"; exit 1; }

$(WORST_PATHS)/%.txt: scripts/worst_paths.py records-always
	mkdir -p $(dir $@)
	python3 scripts/worst_paths.py $(WORST_PATHS_SIGNOFF)/$* > $@ || { cat $@; exit 1; }
	python3 scripts/worst_paths.py --rst $(WORST_PATHS_SIGNOFF)/$* > $(@:.txt=.rst)
	cat $@

# The worst path script must fail on a sign-off folder without a corner,
# without a mode or without one report, and on a report with a line broken in
# two. Each bad folder links to the lane's own files but for the change.
WORST_PATHS_CHECKS = $(WORST_PATHS)/checks$(G)
WORST_PATHS_LANE = $(abspath $(WORST_PATHS_SIGNOFF)/cov_lane$(LG))
worst_paths_copy = mkdir -p $(WORST_PATHS_CHECKS)/$(1) && ln -s $(WORST_PATHS_LANE)/report.json $(WORST_PATHS_CHECKS)/$(1)/ && \
  cp -rs $(WORST_PATHS_LANE)/timing $(WORST_PATHS_CHECKS)/$(1)/timing
worst_paths_fails = ! python3 scripts/worst_paths.py $(WORST_PATHS_CHECKS)/$(1) > $(WORST_PATHS_CHECKS)/$(1).log && \
  grep "$(2)" $(WORST_PATHS_CHECKS)/$(1).log

check-worst-paths-fails:
	rm -rf $(WORST_PATHS_CHECKS)
	$(call worst_paths_copy,no_corner)
	rm -r $(WORST_PATHS_CHECKS)/no_corner/timing/shift/FF
	$(call worst_paths_fails,no_corner,^worst_paths: cov_lane$(LG): corner FF of mode shift has no folder)
	$(call worst_paths_copy,no_mode)
	rm -r $(WORST_PATHS_CHECKS)/no_mode/timing/shift
	$(call worst_paths_fails,no_mode,^worst_paths: cov_lane$(LG): mode shift has no folder)
	$(call worst_paths_copy,no_report)
	rm $(WORST_PATHS_CHECKS)/no_report/timing/func/TT/hold.rpt
	$(call worst_paths_fails,no_report,^worst_paths: .*/timing/func/TT/hold.rpt: missing)
	$(call worst_paths_copy,broken_line)
	rm $(WORST_PATHS_CHECKS)/broken_line/timing/func/SS/setup.rpt
	cp tests/cases/worst_paths/broken_line.rpt $(WORST_PATHS_CHECKS)/broken_line/timing/func/SS/setup.rpt
	$(call worst_paths_fails,broken_line,^worst_paths: .*/timing/func/SS/setup.rpt:[0-9]*: cannot read)

# scan_en at the SE pins of the scan flops and clock gates of both routed
# levels, in shift and functional mode at the slow corner on sign-off's
# extraction. SCAN_ENABLE_BUILD may name another build, such as a release's.
# The layouts are only read, so no stage is made for them here.
SCAN_ENABLE_BUILD ?= build
SCAN_ENABLE = build/scan_enable_paths
SCAN_ENABLE_LIBS_cov_engine = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
                              $(SCAN_ENABLE_BUILD)/cov_lane$(LG)/cov_lane_slow.lib

# scan_enable_paths LEVEL,MODE
scan_enable_paths = MODE=$(2) LEVEL=$(1)$(S_$(1)) DATABASE=$(SCAN_ENABLE_BUILD)/$(1)$(S_$(1))/results/asap7/$(1)$(S_$(1))/base/6_final.odb \
  SPEF=$(SCAN_ENABLE_BUILD)/signoff/$(1)$(S_$(1))/parasitics/SS.spef SDC=$(SDC_$(1)) \
  $(if $(SCAN_ENABLE_LIBS_$(1)),EXTRA_LIBS='$(SCAN_ENABLE_LIBS_$(1))') $(call pnr_script,scripts/scan_enable_paths.tcl)

.PHONY: scan-enable-paths check-scan-enable-paths-fails
scan-enable-paths: $(SCAN_ENABLE)/cov_lane$(LG).log $(SCAN_ENABLE)/cov_engine$(G).log

$(SCAN_ENABLE)/%$(G).log: scripts/scan_enable_paths.tcl constraints/%$(G).sdc records-always
	mkdir -p $(dir $@)
	{ $(call scan_enable_paths,$*,shift) && $(call scan_enable_paths,$*,func); } > $@ || { tail -n 5 $@; exit 1; }
	grep "^Scan enable: " $@

# The scan enable script must fail on the routed lane with scan_en's input
# delay removed, and with the SE pins of its clock gates disconnected
check-scan-enable-paths-fails:
	mkdir -p $(SCAN_ENABLE)
	! CASE=tests/cases/scan_enable_paths/scan_en_unconstrained.tcl $(call scan_enable_paths,cov_lane,func) \
	  > $(SCAN_ENABLE)/cov_lane$(LG)_unconstrained.log
	grep "^scan_enable_paths: cov_lane$(LG) func: scan_en has no timing" $(SCAN_ENABLE)/cov_lane$(LG)_unconstrained.log
	! CASE=tests/cases/scan_enable_paths/gates_disconnected.tcl $(call scan_enable_paths,cov_lane,shift) \
	  > $(SCAN_ENABLE)/cov_lane$(LG)_gates_disconnected.log
	grep "^scan_enable_paths: cov_lane$(LG) shift: [0-9]* SE pins of ICG cells on no net" \
	  $(SCAN_ENABLE)/cov_lane$(LG)_gates_disconnected.log
