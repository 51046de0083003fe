FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_CONFIG_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = tess
export DESIGN_NICKNAME = tess

# synthesized netlist and constraints
TESS_BUILD ?= $(PROJECT_DIR)/build
export SYNTH_NETLIST_FILES = $(TESS_BUILD)/synth/tess.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tess.sdc
export NUM_CORES = 8

# libraries: every flavour at the slow and fast corners, LVT first for taps, ties and hold buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
# the lane block's abstract as the top reads it, its models of mode func and its layout, from LANE_VIEWS
LANE_VIEWS ?= $(TESS_BUILD)/tess_lane/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TESS_BUILD)/tess_lane/top/tess_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/tess_lane_func_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/tess_lane_func_FF.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/tess_lane.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan. The die (width and height in um) is 2:1 at 62% of the cells, taps and register files of both levels at
# the floorplan; left empty, the floorplan derives it from the netlist's area. TESS_BACK sets what stands along
# the east edge: the vertex buffer rows, with the drain and the vout_* pins in the strips under them, or the drain.
# The rows at the edge leave the strip west of the lanes wider, and the drain's column left the global routes there
# over capacity (top-plan-4). TESS_LANE_STACK sets where the stack of lane blocks stands
export TESS_DIE_SIZE ?= 324.0 162.0
export TESS_BACK ?= buffers
export TESS_LANE_STACK ?= high
export PRE_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# at 62% the front holds its logic at about 53% of its free core, and a target of 0.65 left the global routes 1,952
# tracks over capacity where 0.72 left 119 (top-r4-plan-3)
export PLACE_DENSITY = 0.72
# the placer's timing-driven loop buffered the broadcast and reset nets during global placement (3,954 buffers east of
# the stack) and moved the scheduler's credit logic into the back, 25,641 tracks over capacity; without it the
# scheduler stays west of the stack and the global routes are 119 over (top-r4-plan-3)
export GPL_TIMING_DRIVEN = 0
# scan chains stitched by location after the first global placement, through the lane blocks' chains
export TESS_LANE_CHAINS = $(LANE_VIEWS)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_CONFIG_DIR)/place_repair.tcl
# the port buffers that the top adds back: buffer_ports' own size in LVT, which the flavour recovery leaves alone
export TESS_PORT_BUFFER = BUFx3_ASAP7_75t_L
# ports that no mode switches get none: scan_mode is held by case analysis in both modes, and the sign-off's
# electrical check passed with it unbuffered (top-signoff-4 and -5)
export TESS_STATIC_PORTS = scan_mode
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/placed_def.tcl

# clock tree: register files off the tree, then hung ahead of it, and timing repaired at both corners afterwards
export TESS_SDC = $(PROJECT_DIR)/constraints/tess.sdc
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold at a top can read 4 to 6 ps worse than in the block alone, so the repairs before routing aim at 10 ps
# of hold slack and the ECO stage at 8 ps
export HOLD_SLACK_MARGIN ?= 10
# repairs before routing aim at 10 ps of setup slack. With none, route-6's repairs stopped 5 ps short in the
# segment counter after the tree and 9 ps short at global routing, and sign-off missed by 0.4 ps
export SETUP_SLACK_MARGIN = 10
export TESS_MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL
export TESS_ROW_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export TESS_ROW_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL

# global routing without the repair behind it, which on the three lane blocks buffered 6,268 nets into or over
# blocks and left the global routes 5,249 tracks over capacity (run top-plan-2); the ECO stage repairs setup and
# hold on the routed design instead
export SKIP_INCREMENTAL_REPAIR = 1

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_CONFIG_DIR)/final_pre.tcl
