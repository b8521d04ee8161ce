# Power tables of the 1.25 GHz grade: each level's power by group, unit and
# clock gate, from its sign-off folder. POWER_SIGNOFF may name the sign-off
# folders of another build, such as release 1.2's, and POWER_TABLES the folder
# for its tables.
POWER_SIGNOFF = build/signoff
POWER_TABLES = build/power_tables$(G)
POWER_TABLE_CHECKS = $(POWER_TABLES)/checks
POWER_TABLE_LEVELS = cov_lane$(LG) cov_engine$(G)
POWER_TABLE_INPUTS = scripts/power_tables.py scripts/power_tables_reference.toml \
  $(foreach level,$(POWER_TABLE_LEVELS),$(POWER_SIGNOFF)/$(level)/report.json signoff/$(level).toml \
    signoff/$(level).limits.toml signoff/common/$(level).toml designs/$(level).json)

.PHONY: power-tables check-power-tables-fails

ifneq ($(GRADE),1250)
power-tables check-power-tables-fails:
	@echo "$@: the tables compare with release 1.2's 1.25 GHz grade: make GRADE=1250 $@"; exit 1
else
power-tables: $(foreach level,$(POWER_TABLE_LEVELS),$(POWER_TABLES)/$(level).txt $(POWER_TABLES)/$(level).rst)

$(POWER_TABLES)/%.txt: $(POWER_TABLE_INPUTS)
	mkdir -p $(dir $@)
	python3 scripts/power_tables.py $(POWER_SIGNOFF)/$* | tee $@

$(POWER_TABLES)/%.rst: $(POWER_TABLE_INPUTS)
	mkdir -p $(dir $@)
	python3 scripts/power_tables.py $(POWER_SIGNOFF)/$* --rst > $@ || { cat $@; exit 1; }

# The tables must fail on a changed [power] table, a changed workload run, a
# changed window and a report whose parts don't add up, each a patched copy
# (tests/cases/power_tables/bad_input.py) of the build's configuration or
# sign-off report
power_tables_case = python3 tests/cases/power_tables/bad_input.py $(1) $(POWER_SIGNOFF)/$(2) $(POWER_TABLE_CHECKS)/$(1) && \
  ! python3 scripts/power_tables.py $(POWER_TABLE_CHECKS)/$(1)/signoff/$(2) --root $(POWER_TABLE_CHECKS)/$(1)/root \
    > $(POWER_TABLE_CHECKS)/$(1).log && \
  grep -x "power_tables: FAIL: $(3)" $(POWER_TABLE_CHECKS)/$(1).log

check-power-tables-fails: scripts/power_tables.py scripts/power_tables_reference.toml tests/cases/power_tables/bad_input.py
	rm -rf $(POWER_TABLE_CHECKS) && mkdir -p $(POWER_TABLE_CHECKS)
	$(call power_tables_case,power_table,cov_engine$(G),not comparable with release 1.2: \[power\] macro_mw.fakeregfile_128x64 of signoff/cov_engine$(G).toml and its includes is 2.0.*)
	$(call power_tables_case,plusargs,cov_lane$(LG),not comparable with release 1.2: the workload runs '+case=sustained +seed=2' in cov_lane$(LG).json.*)
	$(call power_tables_case,window,cov_lane$(LG),not comparable with release 1.2: the window is 316.0 ns.*)
	$(call power_tables_case,sums,cov_engine$(G),the report's parts don't add up: own cells + lanes + memories [0-9.]* against power_mw [0-9.]*)
	@echo "check-power-tables-fails: each bad input failed for its own reason"
endif
