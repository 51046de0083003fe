LANE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_CONFIG_DIR)/../..)
SHARED_FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = tess_lane
export DESIGN_NICKNAME = tess_lane

# synthesized netlist and constraints
TESS_BUILD ?= $(PROJECT_DIR)/build
export SYNTH_NETLIST_FILES = $(TESS_BUILD)/tess_lane/synth/tess_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tess_lane.sdc
export NUM_CORES = 8

# libraries: every flavour at the slow and fast corners, LVT first for taps, ties and hold buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan. The height is the largest multiple of the 0.192 um block period (M4 and M6 pitches) that fits the
# top's stack between its channels. Left empty, the die's width is derived from the netlist at LANE_UTILIZATION and
# rounded up to 1.728 um. The lane placed and routed clean alone at 69.5, 71.2 and 76.8% (runs lane-r4-1 to -3), and
# each point of its density gives the top's front about 1.8 um of width
export LANE_HEIGHT ?= 49.728
export LANE_UTILIZATION ?= 0.77
export LANE_DIE_SIZE ?=
export PRE_FLOORPLAN_TCL = $(LANE_CONFIG_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LANE_CONFIG_DIR)/pins.tcl
# the flow places the pins again after the first global placement, on these layers and under the same constraints
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(LANE_CONFIG_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# above the floorplan's 77%, which placement and its repairs raise to about 81%
export PLACE_DENSITY ?= 0.84
# two scan chains on clk, stitched by location after the first global placement
export SCAN_CLOCK_PORTS = clk
export SCAN_CORE_CHAINS = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SHARED_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(LANE_CONFIG_DIR)/place_repair.tcl
# the repairs swap a cell to SLVT before they size or buffer it, and took the lane's placed share to 38.14% against
# the bound of 35% before the routed recovery (run ci-13); the placement gives back what keeps this floor
export PLACE_RECOVERY_FLOOR ?= 30
export POST_DETAIL_PLACE_TCL = $(SHARED_FLOW_DIR)/placed_def.tcl

# clock tree, then timing repaired at both corners against the port budgets of the built tree
export LANE_SDC = $(PROJECT_DIR)/constraints/tess_lane.sdc
export PRE_CTS_TCL = $(LANE_CONFIG_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(LANE_CONFIG_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold inside a block reads 4 to 6 ps worse at the top than alone, so the repairs before routing aim at 10 ps
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN = 10

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(SHARED_FLOW_DIR)/final_pre.tcl
