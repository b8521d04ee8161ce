# Coverage lane of the 1.25 GHz grade, hardened once and placed eight times
# in the grade's top
FLOW_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

export DESIGN_NAME = cov_lane
export DESIGN_NICKNAME = cov_lane_1250
export PLATFORM = asap7

# Netlist and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl_1250/cov_pkg.sv $(PROJECT_DIR)/rtl/clock_gate.sv \
                       $(PROJECT_DIR)/rtl/cov_lane_csa.sv $(PROJECT_DIR)/rtl/cov_lane_products.sv \
                       $(PROJECT_DIR)/rtl_1250/cov_lane.sv
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/cov_lane_1250/synth/cov_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cov_lane_1250.sdc
export LEVEL_SDC = $(SDC_FILE)

# Libraries: the slow corner sizes the netlist, both corners are repaired
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# The outline is fixed because the top is floorplanned around this abstract.
# It keeps the width of the 1.125 GHz lane, so the lane row and its channels
# stay as they are, and its height gives about 58% utilization with the
# grade's placed netlist and its scan flops. The grade's lane is smaller
# than the release's because its row bases are added once per row ahead of
# the sample test, and since release 1.3 it has 139 registers fewer (A and B
# are not negated, and three column offsets keep no zero bits), which took
# the height from 121.008 to 116.400 um. At the top the lanes hang from the
# core's top edge, so the height sets where the pins on the lane's south edge
# fall. It differs from the 1.125 GHz lane's by a whole number of 0.192 um
# steps, the common pitch of the M4 to M7 tracks, so that the pins meet the
# top's tracks as they do there. Heights of 119.61 and 120.96 um left all 916
# lane pins without access for the router. The core holds whole rows, so the
# margin above it is 1.110 um. The margins leave a band free of supply straps
# for the pins along the south edge and stop the rails short of the sides,
# where their ends would become supply pins.
export DIE_AREA = 0 0 47.682 116.400
export CORE_AREA = 0.540 1.080 47.142 115.290
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/cov_lane/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(FLOW_DIR)/cov_lane/pdn.tcl

# Scan: two chains on clk, stitched by location after global placement, and
# a buffer at each scan output
export SCAN_CHAINS = clk scan_in[0] scan_out[0] clk scan_in[1] scan_out[1]
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cov_lane/post_global_place.tcl

# Spare cells: a group of 21 cells (ECO gates and drivers, two scan flops and
# their ties) on a grid of 3 x 6, about 15.5 x 21.6 um, so that no register is
# more than about 14 um from one. The mix is the top's too.
export SPARE_GRID = 3 6
export SPARE_CLOCK = clk
export SPARE_GROUP = INVx2_ASAP7_75t_R:3 INVx4_ASAP7_75t_R:1 BUFx4_ASAP7_75t_R:2 NAND2x2_ASAP7_75t_R:3 \
                     NOR2x2_ASAP7_75t_R:3 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 AO22x2_ASAP7_75t_R:2 \
                     XOR2x2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:2

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# Repair
# Setup is repaired to 20 ps above zero. With no margin, repair spent every
# picosecond on area, and the trial routed at +3.8 ps, too near zero for the
# difference between the flow's extraction and sign-off's.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing. Their settings stand in files of their
# own, so that a change there restarts the build at that stage.
include $(FLOW_DIR)/cov_lane_1250/cts.mk
include $(FLOW_DIR)/cov_lane_1250/route.mk
include $(FLOW_DIR)/cov_lane_1250/finish.mk
