# Tools of the flow and the recipe lines that call them
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQCHECK = eqcheck

# Every run is held to eight threads
THREADS = 8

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
