# Coverage engine top of the 1.25 GHz grade, with eight cov_lane partitions of
# the grade and 16 memories, in the outline of the 1.125 GHz top
FLOW_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

export DESIGN_NAME = cov_engine
export DESIGN_NICKNAME = cov_engine_1250
export PLATFORM = asap7

# Netlist and constraints
include $(PROJECT_DIR)/grade_1250.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(ENGINE_RTL))
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/cov_engine_1250/synth/cov_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cov_engine_1250.sdc
export LEVEL_SDC = $(SDC_FILE)

# Macros: the kit's memories and the lane's abstract and timing views
MEMORY_NAMES = fakeram_256x128 fakeregfile_128x64
LANE_VIEWS = $(PROJECT_DIR)/build/cov_lane_1250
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
# The outline and core are those of the 1.125 GHz top, so that the grade takes
# its place in the accelerator's floorplan with the same pins. floorplan.tcl
# reports the utilization that the grade's netlist gives in it. Lanes,
# memories and banks are placed by the top's macros.tcl, then the pins by its
# pins.tcl, which draws the lanes' scan ports over their lanes, and
# port_bands.tcl fences the port registers along the south edge. Rows are
# cut by tapcell.tcl.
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
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cov_engine_1250/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/cov_engine_1250/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cov_engine/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/cov_engine/post_macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/cov_engine/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PDN_TCL = $(FLOW_DIR)/cov_engine_1250/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/cov_engine/post_pdn.tcl

# Scan: four chains on clk and one on pclk, stitched by location after global
# placement. The scan pins are on the north edge, so chains start and end
# there, and a synchronizer's second stage always follows its first.
export SCAN_CHAINS = clk scan_in[16] scan_out[16] clk scan_in[17] scan_out[17] \
                     clk scan_in[18] scan_out[18] clk scan_in[19] scan_out[19] \
                     pclk scan_in[20] scan_out[20]
export SCAN_PORT_EDGE = north
export SCAN_SYNCHRONIZER_FIRST = *u_sync_*.stage1*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cov_engine_1250/post_global_place.tcl

# Spare cells: the lane's group on a grid of 12 x 4 over the core below the
# lane row, about 39 x 43 um. The grade's lanes are shorter than the 1.125 GHz
# ones, so a grid of 12 x 7 over the whole core put a fifth row of groups
# under the lanes, and the groups alone came to 2.06% of the placed cells.
# Where a memory covers a grid point, the group goes to the nearest free
# rows, so that no register is more than about 30 um from one.
export SPARE_GRID = 12 4
export SPARE_GRID_BELOW = cov_lane
export SPARE_CLOCK = clk
export SPARE_GROUP = INVx2_ASAP7_75t_R:3 INVx4_ASAP7_75t_R:1 BUFx4_ASAP7_75t_R:2 NAND2x2_ASAP7_75t_R:3 \
                     NOR2x2_ASAP7_75t_R:3 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 AO22x2_ASAP7_75t_R:2 \
                     XOR2x2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:2

# A group holds at least the two flops above and takes one more for every
# four control registers nearest to it, up to eight, where a register counts
# once however wide it is. Control registers are those with a reset, whose
# synthesized names carry _SDFF, and the synchronizers. The added flops stop
# at 1.85% of the cells after global placement, because the spares may come
# to at most 2% of the placed cells and repair then removes about 5% of the
# cells (synthesis buffers) before the check.
export SPARE_CONTROL = *_SDFF* *u_sync_* u_reset.*
export SPARE_REGISTERS_PER_FLOP = 4
export SPARE_MAX_FLOPS = 8
export SPARE_MAX_SHARE = 1.85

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
include $(FLOW_DIR)/cov_engine_1250/cts.mk
include $(FLOW_DIR)/cov_engine_1250/route.mk
include $(FLOW_DIR)/cov_engine_1250/finish.mk
