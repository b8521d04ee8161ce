# The compact outline: make OUTLINE=compact builds the derivative of the
# 1.125 GHz top in 85% of the released die, cov_engine_compact, over the
# released lane. Its netlist is synthesized in its own folder from the
# release's sources and constraints, and must equal the release top's byte
# for byte. Its lane views are the 1.125 GHz build's own files.
COMPACT_CHECKS = build/cov_engine_compact/checks

# The derivative's synthesized top against the release top's
.PHONY: check-compact-netlist check-compact-netlist-fails
check-compact-netlist: build/cov_engine_compact/synth/cov_engine.v
	$(release_netlist)
	cmp $< build/cov_engine/synth/cov_engine.v
	@echo "check-compact-netlist: $< equals build/cov_engine/synth/cov_engine.v"

# The same comparison must fail on a copy with one gate changed
check-compact-netlist-fails: build/cov_engine_compact/synth/cov_engine.v
	$(release_netlist)
	mkdir -p $(COMPACT_CHECKS)
	tclsh tests/cases/equivalence/swap_gate.tcl $< $(COMPACT_CHECKS)/swapped_gate.v
	! cmp $(COMPACT_CHECKS)/swapped_gate.v build/cov_engine/synth/cov_engine.v

# The derivative reads the released lane's abstract, stream and timing views
# and no other lane's, whose sums are printed for the record
COMPACT_LANE_VIEWS = build/cov_lane/cov_lane.lef $(foreach corner,slow typical fast,build/cov_lane/cov_lane_$(corner).lib) \
  build/cov_lane/6_final.gds
.PHONY: check-compact-lane-views check-compact-lane-views-fails
check-compact-lane-views: $(COMPACT_LANE_VIEWS)
	python3 scripts/lane_views.py signoff/cov_engine_compact.toml flow/cov_engine_compact/config.mk
	sha256sum $(COMPACT_LANE_VIEWS)

# The same check must fail on a sign-off configuration with the grade lane's
# slow view, and on a flow configuration that reads the placed lane's views
check-compact-lane-views-fails:
	mkdir -p $(COMPACT_CHECKS)
	! python3 scripts/lane_views.py tests/cases/lane_views/cov_engine_compact_grade_lib.toml flow/cov_engine_compact/config.mk \
	  > $(COMPACT_CHECKS)/lane_views_grade_lib.log
	grep -F "lane_views: tests/cases/lane_views/cov_engine_compact_grade_lib.toml: cov_lane lib slow is build/cov_lane_1250/cov_lane_slow.lib" \
	  $(COMPACT_CHECKS)/lane_views_grade_lib.log
	sed 's#^LANE_VIEWS = .*#LANE_VIEWS = $$(PROJECT_DIR)/build/cov_lane/placed_views#' flow/cov_engine_compact/config.mk \
	  > $(COMPACT_CHECKS)/config_placed_views.mk
	! python3 scripts/lane_views.py signoff/cov_engine_compact.toml $(COMPACT_CHECKS)/config_placed_views.mk \
	  > $(COMPACT_CHECKS)/lane_views_placed_views.log
	grep -F "names build/cov_lane/placed_views/cov_lane.lef, not a view of the released lane" \
	  $(COMPACT_CHECKS)/lane_views_placed_views.log

# The floorplan check of the derivative must fail on pins out of order, a
# bank moved off its released x phase by one site, a lane out of place with a
# wide channel, a cell in a channel, and a die too large for its fixed size,
# area, width over height and core of sites and rows
COMPACT_FLOORPLAN_FAILS = $(COMPACT_CHECKS)/floorplan
# compact_floorplan_fails CASE,STAGE,TEXT
compact_floorplan_fails = ! CASE=tests/cases/floorplan_check/$(1).tcl DEF=build/cov_engine_compact/$(if $(filter floorplan,$(2)),2_floorplan,3_place).def \
  STAGE=$(2) LEVEL=cov_engine OUTLINE_SUFFIX=_compact $(call pnr_script,scripts/floorplan_check.tcl) > $(COMPACT_FLOORPLAN_FAILS)/$(1).log && \
  grep "$(3)" $(COMPACT_FLOORPLAN_FAILS)/$(1).log

.PHONY: check-compact-floorplan-fails
check-compact-floorplan-fails: build/cov_engine_compact/2_floorplan.def build/cov_engine_compact/3_place.def
	mkdir -p $(COMPACT_FLOORPLAN_FAILS)
	$(call compact_floorplan_fails,compact_pins_swapped,place,FAIL: 901 pins in the order of constraints/cov_engine.pins .*tri_data\[1\] not east of tri_data\[0\])
	$(call compact_floorplan_fails,compact_bank_off_phase,place,FAIL: 15 of 16 memories at their released x phases .*bank 0 at 0.162 um)
	$(call compact_floorplan_fails,compact_lane_moved,place,FAIL: lanes in one row .*channel 3 is 10.206 um)
	$(call compact_floorplan_fails,compact_cell_in_channel,place,FAIL: 1 cells in the lane channels)
	$(call compact_floorplan_fails,compact_die_large,floorplan,FAIL: die area .* target at most 120070.0)
	grep "FAIL: die width over height" $(COMPACT_FLOORPLAN_FAILS)/compact_die_large.log
	grep "FAIL: die 458.264 x 273.780 um, target 438.264 x 273.780 um" $(COMPACT_FLOORPLAN_FAILS)/compact_die_large.log
	grep "FAIL: core 8446.37 sites by 998 rows" $(COMPACT_FLOORPLAN_FAILS)/compact_die_large.log

# First look at the static drop of the placed top, as the 64-bit-memory
# derivative takes it (scripts/place_drop.tcl), with the derivative's limits
COMPACT_PLACE_DROP = build/cov_engine_compact/place_drop
.PHONY: compact-place-drop
compact-place-drop: $(cov_engine_RESULTS)/3_place.odb build/signoff/cov_lane/report.json
	mkdir -p $(COMPACT_PLACE_DROP)
	DATABASE=$< SDC=$(ENGINE_SDC) EXTRA_LIBS='$(call engine_libs,typical)' LANE_REPORT=build/signoff/cov_lane/report.json \
	  OUT=$(COMPACT_PLACE_DROP) LIMITS=signoff/cov_engine_compact.limits.toml \
	  $(call pnr_script,scripts/place_drop.tcl) > $(COMPACT_PLACE_DROP)/place_drop.log
	grep -E "^place_drop: |^Net |^Worstcase IR drop|^Percentage drop" $(COMPACT_PLACE_DROP)/place_drop.log
	grep -qx "place_drop: done" $(COMPACT_PLACE_DROP)/place_drop.log

# Power and cell area tables beside the release top's
# RELEASE_POWER_SIGNOFF may name the release top's sign-off folder of another
# build, such as release 1.5's, and RELEASE_POWER_ROOT the checkout that
# configured it
RELEASE_POWER_SIGNOFF ?= build/signoff/cov_engine
RELEASE_POWER_ROOT ?= .
COMPACT_POWER_SIGNOFF ?= build/signoff/cov_engine_compact
COMPACT_POWER_TABLES = build/power_tables_compact
COMPACT_POWER_CHECKS = $(COMPACT_POWER_TABLES)/checks
COMPACT_POWER_REFERENCE = scripts/power_tables_compact.toml
COMPACT_POWER_SCRIPTS = scripts/power_tables.py $(COMPACT_POWER_REFERENCE)
RELEASE_POWER_CONFIG = $(addprefix $(RELEASE_POWER_ROOT)/,signoff/cov_engine.toml signoff/cov_engine.limits.toml \
  signoff/common/cov_engine.toml designs/cov_engine.json)
COMPACT_POWER_CONFIG = signoff/cov_engine_compact.toml signoff/cov_engine_compact.limits.toml \
  signoff/common/cov_engine.toml designs/cov_engine_compact.json

# compact_power_table SIGNOFF_FOLDER,ROOT: the tables of one level with its
# cell areas into $@, text or rst by its name; a failed run leaves no file
# behind
compact_power_table = mkdir -p $(dir $@) && python3 scripts/power_tables.py $(1) --root $(2) \
  --reference $(COMPACT_POWER_REFERENCE) --area $(if $(filter %.rst,$@),--rst) > $@ || { cat $@; rm -f $@; exit 1; }

.PHONY: compact-power-tables check-compact-power-tables-fails
compact-power-tables: $(foreach name,cov_engine cov_engine_compact beside,$(COMPACT_POWER_TABLES)/$(name).txt \
                        $(COMPACT_POWER_TABLES)/$(name).rst)
	cat $(COMPACT_POWER_TABLES)/beside.txt

$(COMPACT_POWER_TABLES)/cov_engine.txt $(COMPACT_POWER_TABLES)/cov_engine.rst: $(COMPACT_POWER_SCRIPTS) \
  $(RELEASE_POWER_CONFIG) $(wildcard $(RELEASE_POWER_SIGNOFF)/report.json)
	$(call compact_power_table,$(RELEASE_POWER_SIGNOFF),$(RELEASE_POWER_ROOT))

$(COMPACT_POWER_TABLES)/cov_engine_compact.txt $(COMPACT_POWER_TABLES)/cov_engine_compact.rst: $(COMPACT_POWER_SCRIPTS) \
  $(COMPACT_POWER_CONFIG) $(wildcard $(COMPACT_POWER_SIGNOFF)/report.json)
	$(call compact_power_table,$(COMPACT_POWER_SIGNOFF),.)

$(COMPACT_POWER_TABLES)/beside.txt $(COMPACT_POWER_TABLES)/beside.rst: $(COMPACT_POWER_TABLES)/cov_engine.txt \
  $(COMPACT_POWER_TABLES)/cov_engine_compact.txt scripts/power_beside.py
	python3 scripts/power_beside.py $(filter %.txt,$^) $(if $(filter %.rst,$@),--rst) > $@ || { cat $@; rm -f $@; exit 1; }

# The tables must refuse the derivative's report with its window 8 ns longer,
# its locked limits with the banks' allowance 0.5 mW up, and its report with
# cell_area_um2 1 um2 up, each a patched copy (tests/cases/power_tables/bad_input.py)
# of its sign-off folder and configuration
COMPACT_POWER_WINDOW_FAIL = not comparable with the release-top reference: the window is 349.0 ns, the release-top reference's 341.0 ns
COMPACT_POWER_TABLE_FAIL = not comparable with the release-top reference: \[power\] macro_mw.fakeregfile_128x64 of \
  signoff/cov_engine_compact.toml and its includes is 2.0, the release-top reference's 1.5
COMPACT_POWER_AREA_FAIL = the LEF sizes don't add up to sign-off's areas: own cells [0-9.]* um2 against cell_area_um2 [0-9.]*
compact_power_case = python3 tests/cases/power_tables/bad_input.py $(1) $(COMPACT_POWER_SIGNOFF) $(COMPACT_POWER_CHECKS)/$(1) && \
  ! python3 scripts/power_tables.py $(COMPACT_POWER_CHECKS)/$(1)/signoff/cov_engine_compact \
    --root $(COMPACT_POWER_CHECKS)/$(1)/root --reference $(COMPACT_POWER_REFERENCE) --area > $(COMPACT_POWER_CHECKS)/$(1).log && \
  grep -x "power_tables: FAIL: $(2)" $(COMPACT_POWER_CHECKS)/$(1).log

check-compact-power-tables-fails: $(COMPACT_POWER_SCRIPTS) tests/cases/power_tables/bad_input.py
	rm -rf $(COMPACT_POWER_CHECKS) && mkdir -p $(COMPACT_POWER_CHECKS)
	$(call compact_power_case,window,$(COMPACT_POWER_WINDOW_FAIL))
	$(call compact_power_case,power_table,$(COMPACT_POWER_TABLE_FAIL))
	$(call compact_power_case,area,$(COMPACT_POWER_AREA_FAIL))
	@echo "check-compact-power-tables-fails: each bad input failed for its own reason"

# The derivative's own checks after its sign-off: netlist and lane views
# against the release's, the floorplan on the routed layout and on bad
# inputs, clock insertion and the memories' lead at both corners, the worst
# paths, the drop at the lanes' middles, and the power and cell area tables
# beside the release top's
.PHONY: compact-own
compact-own: check-compact-netlist check-compact-netlist-fails check-compact-lane-views check-compact-lane-views-fails \
             floorplan-final-cov_engine check-compact-floorplan-fails clock-paths memory-lead check-memory-lead-fails \
             worst-paths lane-drop check-lane-drop-fails compact-place-drop compact-power-tables check-compact-power-tables-fails
