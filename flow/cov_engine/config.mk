# Coverage engine top, with eight cov_lane partitions and 16 memories
FLOW_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

export DESIGN_NAME = cov_engine
export DESIGN_NICKNAME = cov_engine
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cov_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/cov_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/cov_engine/synth/cov_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cov_engine.sdc
export LEVEL_SDC = $(SDC_FILE)

# Macros: the kit's memories and the lane's abstract and timing views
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
# The outline is release 1.1's, which its netlist gave at 53% utilization
# with a width 1.6 times the height; floorplan.tcl reports the utilization
# that the netlist now gives in it. Lanes, memories and banks are placed by
# macros.tcl, then the pins by pins.tcl, which draws the lanes' scan ports
# over their lanes, and port_bands.tcl fences the port registers along the
# south edge. Rows are cut by tapcell.tcl.
export DIE_AREA = 0 0 473.040 298.620
export CORE_AREA = 1.080 2.160 471.960 296.460
export ENGINE_MARGIN_X = 1.08
export ENGINE_MARGIN_Y = 2.16
export ENGINE_CHANNEL = 9.99
export ENGINE_LANE_GAP = 24.03
export ENGINE_MUX_WIDTH = 20.034
export ENGINE_ROW_HALO = 2.16
export ENGINE_ROW_MIN_WIDTH = 14
export ENGINE_PORT_BAND = 2.7
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cov_engine/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/cov_engine/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cov_engine/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/cov_engine/post_macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/cov_engine/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PDN_TCL = $(FLOW_DIR)/cov_engine/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cov_engine/post_pdn.tcl

# Scan: four chains on clk and one on pclk, stitched by location after global
# placement. The scan pins are on the north edge, so chains start and end
# there, and a synchronizer's second stage always follows its first.
export SCAN_CHAINS = clk scan_in[16] scan_out[16] clk scan_in[17] scan_out[17] \
                     clk scan_in[18] scan_out[18] clk scan_in[19] scan_out[19] \
                     pclk scan_in[20] scan_out[20]
export SCAN_PORT_EDGE = north
export SCAN_SYNCHRONIZER_FIRST = *u_sync_*.stage1*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cov_engine/post_global_place.tcl

# Spare cells: the lane's group on a grid of 12 x 7, about 39 x 42 um, of
# which the lower four rows fall on the south and middle bands and the rest
# on the lanes, which take none. Where a memory covers a grid point, the group
# goes to the nearest free rows, so that no register is more than about 30 um
# from one.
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
include $(FLOW_DIR)/cov_engine/cts.mk
include $(FLOW_DIR)/cov_engine/route.mk
include $(FLOW_DIR)/cov_engine/finish.mk
