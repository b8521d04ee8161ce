# Coverage engine top over 16 fakeram_256x64 and 16 fakeregfile_64x64
FLOW_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

export DESIGN_NAME = cov_engine
export DESIGN_NICKNAME = cov_engine_m64
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cov_pkg.sv $(PROJECT_DIR)/rtl_m64/bin_sram.sv $(PROJECT_DIR)/rtl/clock_gate.sv \
                       $(PROJECT_DIR)/rtl/cov_apb.sv $(PROJECT_DIR)/rtl/cov_apb_core.sv $(PROJECT_DIR)/rtl/cov_apb_regs.sv \
                       $(PROJECT_DIR)/rtl_m64/cov_bank.sv $(PROJECT_DIR)/rtl/cov_bin_manager.sv $(PROJECT_DIR)/rtl/cov_binner.sv \
                       $(PROJECT_DIR)/rtl/cov_data_reg.sv $(PROJECT_DIR)/rtl/cov_dispatch.sv $(PROJECT_DIR)/rtl/cov_drain.sv \
                       $(PROJECT_DIR)/rtl/cov_engine.sv $(PROJECT_DIR)/rtl/cov_frontend.sv $(PROJECT_DIR)/rtl/cov_input.sv \
                       $(PROJECT_DIR)/rtl/cov_lane.sv $(PROJECT_DIR)/rtl/cov_lane_csa.sv $(PROJECT_DIR)/rtl/cov_lane_products.sv \
                       $(PROJECT_DIR)/rtl/cov_merge.sv $(PROJECT_DIR)/rtl/cov_reset.sv $(PROJECT_DIR)/rtl/cov_revision.sv \
                       $(PROJECT_DIR)/rtl/reset_bypass.sv $(PROJECT_DIR)/rtl/sync_2ff.sv
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/cov_engine_m64/synth/cov_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cov_engine_m64.sdc
export LEVEL_SDC = $(SDC_FILE)

# Macros: the kit's memories and the released lane's abstract and timing views
MEMORY_NAMES = fakeram_256x64 fakeregfile_64x64
LANE_VIEWS = $(PROJECT_DIR)/build/cov_lane
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(memory).lef) \
                         $(LANE_VIEWS)/cov_lane.lef
MEMORY_LIBS = $(foreach memory,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(LANE_VIEWS)/cov_lane_slow.lib

# Libraries: the slow corner sizes the netlist, both corners are repaired
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/cov_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/cov_lane_fast.lib

# Floorplan
# The outline is release 1.5's, which the outline script of that time gave
# from the netlist with its scan flops and the macros' outlines at 53%
# utilization. macros.tcl places the lanes as released and
# stacks each memory's two halves in its slice. Pins, port bands, rows and the
# lanes' edge keep-out are the release's.
export DIE_AREA = 0 0 478.062 301.860
export CORE_AREA = 1.080 2.160 476.982 299.700
export ENGINE_MARGIN_X = 1.08
export ENGINE_MARGIN_Y = 2.16
export ENGINE_CHANNEL = 9.99
export ENGINE_LANE_GAP = 24.03
export ENGINE_MUX_WIDTH = 20.034
export ENGINE_SRAM_SEAM = 0.096
export ENGINE_BANK_PITCH = 28.08
export ENGINE_MESH_PITCH = 10.8
export ENGINE_ROW_HALO = 2.16
export ENGINE_ROW_MIN_WIDTH = 14
export ENGINE_PORT_BAND = 2.7
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cov_engine/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/cov_engine/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cov_engine_m64/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/cov_engine/post_macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/cov_engine/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PDN_TCL = $(FLOW_DIR)/cov_engine_m64/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cov_engine/post_pdn.tcl

# Scan: four chains on clk and one on pclk, stitched by location after global
# placement, as in the release
export SCAN_CHAINS = clk scan_in[16] scan_out[16] clk scan_in[17] scan_out[17] \
                     clk scan_in[18] scan_out[18] clk scan_in[19] scan_out[19] \
                     pclk scan_in[20] scan_out[20]
export SCAN_PORT_EDGE = north
export SCAN_SYNCHRONIZER_FIRST = *u_sync_*.stage1*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cov_engine/post_global_place.tcl

# Spare cells: the release's group on its grid of 12 x 7
export SPARE_GRID = 12 7
export SPARE_CLOCK = clk
export SPARE_GROUP = INVx2_ASAP7_75t_R:3 INVx4_ASAP7_75t_R:1 BUFx4_ASAP7_75t_R:2 NAND2x2_ASAP7_75t_R:3 \
                     NOR2x2_ASAP7_75t_R:3 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 AO22x2_ASAP7_75t_R:2 \
                     XOR2x2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:2

# Placement
# Placement and its repair time the functional mode. Read without a mode, the
# constraints would time test_mode into the lanes' resets at the core clock.
export REPAIR_MODE = func
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/repair_mode.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# Repair
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing, each in a file of its own so that a
# change there restarts the build at that stage
include $(FLOW_DIR)/cov_engine_m64/cts.mk
include $(FLOW_DIR)/cov_engine_m64/route.mk
include $(FLOW_DIR)/cov_engine_m64/finish.mk
