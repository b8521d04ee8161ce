# Coverage engine top of the compact derivative, with eight cov_lane
# partitions and 16 memories in 85% of the released die. The netlist,
# constraints, memories and lanes are those of the 1.125 GHz release.
FLOW_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

export DESIGN_NAME = cov_engine
export DESIGN_NICKNAME = cov_engine_compact
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cov_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/cov_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/cov_engine_compact/synth/cov_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cov_engine.sdc
export LEVEL_SDC = $(SDC_FILE)

# Macros: the kit's memories and the released lane's abstract and timing views
MEMORY_NAMES = fakeram_256x128 fakeregfile_128x64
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
# The outline is fixed: 8,076 sites by 998 rows inside the release's
# margins. floorplan.tcl reports the utilization that the netlist gives in
# it. macros.tcl places the lane row and the release's slices under it, then
# the release's pins.tcl and port_bands.tcl place the pins and fence the port
# registers along the south edge. Rows are cut by the release's tapcell.tcl.
export DIE_AREA = 0 0 438.264 273.780
export CORE_AREA = 1.080 2.160 437.184 271.620
export ENGINE_MARGIN_X = 1.08
export ENGINE_MARGIN_Y = 2.16
export ENGINE_CHANNEL = 7.614
export ENGINE_LANE_GAP = 24.03
export ENGINE_MUX_WIDTH = 20.034
export ENGINE_MESH_PITCH = 10.8
export ENGINE_ROW_HALO = 2.16
export ENGINE_ROW_MIN_WIDTH = 14
export ENGINE_PORT_BAND = 2.7
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cov_engine_compact/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/cov_engine/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cov_engine_compact/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/cov_engine/post_macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/cov_engine/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PDN_TCL = $(FLOW_DIR)/cov_engine_compact/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cov_engine/post_pdn.tcl

# Scan: four chains on clk and one on pclk, stitched by location after global
# placement as in the release, then regrouped by clock net after the tree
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
# Hold is repaired to 10 ps past its limit, which sign-off reads as +11.4 ps
# at FF; 15 ps took about 250 more hold cells (15 um2).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing, each in a file of its own so that a
# change there restarts the build at that stage
include $(FLOW_DIR)/cov_engine_compact/cts.mk
include $(FLOW_DIR)/cov_engine_compact/route.mk
include $(FLOW_DIR)/cov_engine_compact/finish.mk
