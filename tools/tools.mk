# Tools of the flow and the recipe lines that call them
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQCHECK = eqcheck

# Every run is held to eight threads
THREADS = 8

# Each of the flow's tools must be installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools-present: $(SYNTH) $(PNR) $(SIM) $(EQCHECK)"

# synth_netlist LEVEL,NETLIST,SDC,SOURCES
synth_netlist = mkdir -p $(dir $(2)) && \
  SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(dir $(2))stages $(4) \
  > $(dir $(2))synth.log 2>&1 || { tail -30 $(dir $(2))synth.log; exit 1; }

# orfs LEVEL,TARGETS: a stage of the stock flow, run by the place and route tool
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(2)

# pnr_script SCRIPT: a plain OpenROAD Tcl script in the place and route tool
pnr_script = $(PNR) -exit -no_splash -threads $(THREADS) $(1)

# Equivalence with the RTL
# Liberty of every cell that layout may use, at the slow corner
EQUIVALENCE_LIBS = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# equivalence LEVEL,NETLIST,RUN,SOURCES,CLOCKS,CONSTANTS,REMOVED_PORTS
# eqcheck refuses a path through a symbolic link, and build/ is one, so RUN is
# resolved first. The status is eqcheck's own, of which only 0 passes.
equivalence = run=$$(realpath -m $(3)) && rm -rf $$run && mkdir -p $$run/inputs && \
  $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --threads $(THREADS) --ignore-assertions \
    $(if $(7),--remove-port $(7)) --findings $$run/inputs/findings.txt \
    -o $$run/inputs/reference.v $(4) > $$run/reference.log 2>&1 && \
  cp $(2) $$run/inputs/netlist.v && cp -r build/$(1)$(S_$(1))/synth/stages $$run/inputs/stages && \
  tclsh tools/equivalence_job.tcl $(1) '$(5)' '$(6)' $(THREADS) $(EQUIVALENCE_LIBS) > $$run/job.yaml && \
  start=$$SECONDS && (cd $$run && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
  grep -ho "Verdict: [^:]*" $$run/run.log 2>/dev/null; \
  echo "equivalence $(1): exit $$status after $$((SECONDS - start)) s in $$run"; (exit $$status)

# Simulation in four states, every register starting at X
# simulate FILE_LIST,TOP,LOG: the status is the simulator's, 1 on an $$error
simulate = start=$$(date +%s%N); \
  $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(4) > $(3) 2>&1; status=$$?; \
  grep -v "has no time unit" $(3) | tail -n 30; \
  echo "simulation $(2): exit $$status after $$((($$(date +%s%N) - start) / 1000000)) ms, log $(3)"; (exit $$status)

# simulate_netlist FILE_LIST,TOP,LOG: a netlist on the kit's cell models,
# whose timing blocks are left out
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify)
