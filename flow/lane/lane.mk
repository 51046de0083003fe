# the lane as a hardened block of its own: synthesis, layout to GDS, reports and the views the top reads

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-finish lane-place-report \
	lane-route-report lane-boundary-report lane-clock-report lane-cells-check lane-flavour-report lane-views \
	lane-abstract lane-drop

LANE := tess_lane
LANE_DIR := $(BUILD)/$(LANE)
LANE_SYNTH := $(LANE_DIR)/synth
LANE_FLOW := $(LANE_DIR)/flow
LANE_RESULTS := $(LANE_FLOW)/results/asap7/$(LANE)/base
LANE_LOGS := $(LANE_FLOW)/logs/asap7/$(LANE)/base
LANE_REPORTS := $(LANE_FLOW)/reports/asap7/$(LANE)/base
LANE_SDC := $(ROOT)/constraints/$(LANE).sdc
LANE_CONFIG := $(ROOT)/flow/lane/config.mk
LANE_DROP ?= /var/cache/lane-drop
lane_setting = $(shell sed -n 's/^export $(1) *?*= *//p' $(LANE_CONFIG))

# layout targets run the flow on the lane's configuration, in the lane's folder
LANE_LAYOUT_TARGETS := lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-finish
$(LANE_LAYOUT_TARGETS): FLOW_DIR = $(LANE_FLOW)
$(LANE_LAYOUT_TARGETS): RESULTS = $(LANE_RESULTS)
$(LANE_LAYOUT_TARGETS): LAYOUT_CONFIG = $(LANE_CONFIG)
# the cells and the register file at each corner, without the lane's own models that the top's lists hold
$(LANE_LAYOUT_TARGETS): SLOW_LIB_FILES = $(filter-out $(LANE_VIEWS)/%,$(call corner_libs,SS))
$(LANE_LAYOUT_TARGETS): FAST_LIB_FILES = $(filter-out $(LANE_VIEWS)/%,$(call corner_libs,FF))

# what each stage reads, by content
LANE_FLOW_FILES = $(addprefix $(ROOT)/flow/,lane/config.mk lane/outline.tcl lane/pins.tcl lane/pdn.tcl plan.tcl scan_swap.tcl)
STAGE_READS_lane_synth = $(ROOT)/rtl $(LANE_SDC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(CELLS_DIR)/dont_use.txt
STAGE_READS_lane_floorplan = $(LANE_SYNTH)/$(LANE).v $(CELLS_DIR)/dont_use.txt $(LANE_SDC) $(ROOT)/tools/tools.mk \
	$(LAYOUT_EXE) $(LANE_FLOW_FILES)
STAGE_READS_lane_place = $(STAGE_READS_lane_floorplan) $(addprefix $(ROOT)/flow/,scan_stitch.tcl repair.tcl placed_def.tcl \
	lane/place_repair.tcl flavour_procs.tcl)
STAGE_READS_lane_cts = $(STAGE_READS_lane_place) $(addprefix $(ROOT)/flow/lane/,clock_pre.tcl clock_post.tcl)
STAGE_READS_lane_grt = $(STAGE_READS_lane_cts)
STAGE_READS_lane_route = $(STAGE_READS_lane_grt)
STAGE_READS_lane_eco = $(STAGE_READS_lane_route) $(ROOT)/tools/eco.tcl $(ROOT)/flow/flavour_recovery.tcl
STAGE_READS_lane_finish = $(STAGE_READS_lane_eco) $(ROOT)/flow/final_pre.tcl $(ROOT)/flow/final_gds.py
STAGE_VALUES_lane_synth =
STAGE_VALUES_lane_floorplan = threads=$(LAYOUT_THREADS) die=$(subst $(space),x,$(strip $(LANE_DIE_SIZE))) \
	utilization=$(LANE_UTILIZATION)
STAGE_VALUES_lane_place = $(STAGE_VALUES_lane_floorplan) density=$(LANE_PLACE_DENSITY) place_recovery_floor=$(LANE_PLACE_RECOVERY_FLOOR)
STAGE_VALUES_lane_cts = $(STAGE_VALUES_lane_place) hold_margin=$(call lane_setting,HOLD_SLACK_MARGIN)
STAGE_VALUES_lane_grt = $(STAGE_VALUES_lane_cts)
STAGE_VALUES_lane_route = $(STAGE_VALUES_lane_grt)
STAGE_VALUES_lane_eco = $(STAGE_VALUES_lane_route) eco_setup_margin=$(ECO_SETUP_MARGIN) \
	eco_hold_margin=$(ECO_HOLD_MARGIN) recovery_floor=$(LANE_RECOVERY_FLOOR)
STAGE_VALUES_lane_finish = $(STAGE_VALUES_lane_eco)
LANE_DIE_SIZE ?= $(call lane_setting,LANE_DIE_SIZE)
LANE_UTILIZATION ?= $(call lane_setting,LANE_UTILIZATION)
LANE_PLACE_DENSITY ?= $(call lane_setting,PLACE_DENSITY)
LANE_PLACE_RECOVERY_FLOOR ?= $(call lane_setting,PLACE_RECOVERY_FLOOR)
lane_flow_values = LANE_DIE_SIZE="$(LANE_DIE_SIZE)" LANE_UTILIZATION=$(LANE_UTILIZATION) PLACE_DENSITY=$(LANE_PLACE_DENSITY) \
	PLACE_RECOVERY_FLOOR=$(LANE_PLACE_RECOVERY_FLOOR)

# the lane's sessions read the cells and the register file at each corner, never the lane's own models that the
# top's lists hold
lane_libs = $(filter-out $(LANE_VIEWS)/%,$(1))
LANE_SLOW_LIB_FILES = $(call lane_libs,$(SLOW_LIB_FILES))
LANE_FAST_LIB_FILES = $(call lane_libs,$(FAST_LIB_FILES))

# synthesis of the lane alone, at its default parameters
lane-synth: SYNTH_DIR = $(LANE_SYNTH)
# the lane is synthesized whole, at the tool's default effort, with none of the top's block settings
lane-synth: SYNTH_BLOCK_LIBS =
lane-synth: SYNTH_BLOCK_SOURCES =
lane-synth: SYNTH_EFFORT =
lane-synth: cells
	mkdir -p $(LANE_SYNTH)
	rm -f $(LANE_SYNTH)/inputs.txt
	$(SYNTH_RUN) $(LANE) > $(LANE_SYNTH)/synth.log 2>&1 || { tail -20 $(LANE_SYNTH)/synth.log; exit 1; }
	$(call stage_inputs,write,$(LANE_SYNTH)/inputs.txt,lane_synth)
	$(SYNTH_SUMMARY) $(LANE_SYNTH)/synth.log

# layout, each target restarting from the stage before it
lane-floorplan: cells
	$(call stage_inputs,check,$(LANE_SYNTH)/inputs.txt,lane_synth)
	rm -rf $(LANE_RESULTS) $(LANE_LOGS) $(LANE_REPORTS)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_SYNTH)/$(LANE).v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_RUN) $(lane_flow_values) do-1_synth do-floorplan
	$(call stage_inputs,write,$(LANE_RESULTS)/inputs_floorplan.txt,lane_floorplan)
	grep -h "^outline\|^measured area\|^utilization\|^pins:\|^scan swap" $(LANE_LOGS)/2_1_floorplan.log

lane-place: cells
	$(call stage_inputs,check,$(LANE_RESULTS)/inputs_floorplan.txt,lane_floorplan)
	rm -f $(LANE_RESULTS)/3_* $(LANE_LOGS)/3_* $(LANE_REPORTS)/3_* \
		$(addprefix $(LANE_RESULTS)/inputs_,$(addsuffix .txt,place cts grt route eco finish))
	$(LAYOUT_RUN) $(lane_flow_values) do-place
	$(call stage_inputs,write,$(LANE_RESULTS)/inputs_place.txt,lane_place)
	grep -h "^scan stitch" $(LANE_LOGS)/3_1_place_gp_skip_io.log
	$(MAKE) lane-place-report

lane-cts: cells
	$(call stage_inputs,check,$(LANE_RESULTS)/inputs_place.txt,lane_place)
	rm -f $(LANE_RESULTS)/4_* $(LANE_LOGS)/4_* $(LANE_REPORTS)/4_* \
		$(addprefix $(LANE_RESULTS)/inputs_,$(addsuffix .txt,cts grt route eco finish))
	$(LAYOUT_RUN) $(lane_flow_values) do-cts
	$(call stage_inputs,write,$(LANE_RESULTS)/inputs_cts.txt,lane_cts)
	grep -h "^worst slack\|^tns" $(LANE_LOGS)/4_1_cts.log

lane-grt: cells
	$(call stage_inputs,check,$(LANE_RESULTS)/inputs_cts.txt,lane_cts)
	rm -f $(LANE_RESULTS)/5_* $(LANE_LOGS)/5_* $(LANE_REPORTS)/5_* \
		$(addprefix $(LANE_RESULTS)/inputs_,$(addsuffix .txt,grt route eco finish))
	$(LAYOUT_RUN) $(lane_flow_values) do-5_1_grt
	$(call stage_inputs,write,$(LANE_RESULTS)/inputs_grt.txt,lane_grt)

lane-route: cells
	$(call stage_inputs,check,$(LANE_RESULTS)/inputs_grt.txt,lane_grt)
	rm -f $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.* $(LANE_LOGS)/5_2_* $(LANE_LOGS)/5_3_* \
		$(addprefix $(LANE_RESULTS)/inputs_,$(addsuffix .txt,route eco finish))
	$(LAYOUT_RUN) $(lane_flow_values) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_inputs,write,$(LANE_RESULTS)/inputs_route.txt,lane_route)

# setup and hold mended on the routed database, then SLVT given back where the floor of setup slack stays. Most of
# the lane's SLVT cells lie within 30 ps of the clock, and the top's floor left 31.6% of them (run lane-eco-1), so
# the lane's floor is 15 ps, still above the ECO's aim
LANE_RECOVERY_FLOOR ?= 15
# the lane's tree meets its clock check as built, so its ECO leaves the tree as it is
lane-eco: ECO_CLOCK_SKEW =
lane_flavour_step = RECOVERY_STEP=$(1) CORNER_LIB_FILES="$(2)" RESULTS_DIR=$(LANE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTED_SDC=$(LANE_SDC) SIGNOFF_MODE=func RECOVERY_FLOOR=$(LANE_RECOVERY_FLOOR) RECOVERY_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	$(LAYOUT_SESSION) $(ROOT)/flow/flavour_recovery.tcl > $(LANE_LOGS)/5_5_recovery_$(1).log 2>&1 \
	|| { tail -20 $(LANE_LOGS)/5_5_recovery_$(1).log; exit 1; }
lane-eco: cells
	$(call stage_inputs,check,$(LANE_RESULTS)/inputs_route.txt,lane_route)
	rm -f $(LANE_RESULTS)/5_4_eco.odb $(LANE_RESULTS)/5_5_* $(addprefix $(LANE_RESULTS)/inputs_,$(addsuffix .txt,eco finish))
	$(ECO_RUN) > $(LANE_LOGS)/5_4_eco.log 2>&1 || { tail -20 $(LANE_LOGS)/5_4_eco.log; exit 1; }
	grep "^worst slack" $(LANE_LOGS)/5_4_eco.log
	$(call lane_flavour_step,setup,$(LANE_SLOW_LIB_FILES))
	$(call lane_flavour_step,hold,$(LANE_FAST_LIB_FILES))
	grep -h "^flavours\|^recovery\|^worst slack" $(LANE_LOGS)/5_5_recovery_setup.log $(LANE_LOGS)/5_5_recovery_hold.log
	cp $(LANE_RESULTS)/5_5_recovery.odb $(LANE_RESULTS)/5_route.odb
	$(call stage_inputs,write,$(LANE_RESULTS)/inputs_eco.txt,lane_eco)

# the final GDS written again without dates, as at the top
lane-finish: cells
	$(call stage_inputs,check,$(LANE_RESULTS)/inputs_eco.txt,lane_eco)
	rm -f $(LANE_RESULTS)/6_* $(LANE_LOGS)/6_* $(LANE_REPORTS)/6_* $(LANE_RESULTS)/inputs_finish.txt
	$(LAYOUT_RUN) $(lane_flow_values) do-finish do-gds
	$(FINAL_GDS_RUN) $(LANE_RESULTS)/6_1_merged.gds $(LANE_RESULTS)/6_final.gds
	$(call stage_inputs,write,$(LANE_RESULTS)/inputs_finish.txt,lane_finish)

# reports
lane-place-report:
	SLOW_LIB_FILES="$(LANE_SLOW_LIB_FILES)" RESULTS_DIR=$(LANE_RESULTS) REPORTS_DIR=$(LANE_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		MIN_ROUTING_LAYER=$(call lane_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call lane_setting,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call lane_setting,MIN_CLK_ROUTING_LAYER) \
		$(LAYOUT_REPORT) $(ROOT)/flow/place_report.tcl > $(LANE_REPORTS)/3_place_slow.rpt 2>&1
	sed -n '/^slow corner/,/^Startpoint/p' $(LANE_REPORTS)/3_place_slow.rpt | head -30
	grep -A12 "Final congestion report" $(LANE_REPORTS)/3_place_slow.rpt

LANE_ROUTED_DB ?= $(LANE_RESULTS)/5_route.odb
lane_route_report = SIGNOFF_MODE=$(1) CORNER_NAME=$(2) CORNER_LIB_FILES="$(3)" ROUTED_DB=$(LANE_ROUTED_DB) \
	ROUTED_SDC=$(LANE_SDC) ROUTE_DRC_REPORT=$(LANE_REPORTS)/5_route_drc.rpt ROUTED_SPEF=$(LANE_REPORTS)/5_route_$(2).spef \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_REPORT) $(ROOT)/flow/route_report.tcl > $(LANE_REPORTS)/5_route_$(1)_$(2).rpt 2>&1
LANE_ROUTE_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(LANE_REPORTS)/5_route_$(mode)_$(corner).rpt))

lane-route-report:
	$(call lane_route_report,func,slow,$(LANE_SLOW_LIB_FILES))
	$(call lane_route_report,func,fast,$(LANE_FAST_LIB_FILES))
	$(call lane_route_report,shift,slow,$(LANE_SLOW_LIB_FILES))
	$(call lane_route_report,shift,fast,$(LANE_FAST_LIB_FILES))
	grep -H "extracted parasitics\|^worst slack\|^tns\|^unrouted nets\|^unconnected supply\|^router violations" $(LANE_ROUTE_REPORTS)

# where the registers behind the west pins stand, and their input paths at each corner. A routed stage reads the
# SPEF of the route report, a placed one estimates its wires
LANE_BOUNDARY_STAGE ?= 5_route
LANE_BOUNDARY_PATHS ?= 10
lane_boundary_spef = $(if $(filter 5_route,$(LANE_BOUNDARY_STAGE)),$(LANE_REPORTS)/5_route_$(1).spef)
lane_boundary_report = CORNER_NAME=$(1) CORNER_LIB_FILES="$(2)" STAGE_DB=$(LANE_RESULTS)/$(LANE_BOUNDARY_STAGE).odb \
	SPEF_FILE=$(call lane_boundary_spef,$(1)) LANE_SDC=$(LANE_SDC) BOUNDARY_PATHS=$(LANE_BOUNDARY_PATHS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_REPORT) $(ROOT)/flow/lane/boundary_report.tcl \
	> $(LANE_REPORTS)/boundary_$(LANE_BOUNDARY_STAGE)_$(1).rpt 2>&1 \
	|| { tail -20 $(LANE_REPORTS)/boundary_$(LANE_BOUNDARY_STAGE)_$(1).rpt; exit 1; }

lane-boundary-report:
	test -f $(LANE_RESULTS)/$(LANE_BOUNDARY_STAGE).odb
	$(if $(call lane_boundary_spef,slow),test -f $(call lane_boundary_spef,slow) && test -f $(call lane_boundary_spef,fast))
	$(call lane_boundary_report,slow,$(LANE_SLOW_LIB_FILES))
	$(call lane_boundary_report,fast,$(LANE_FAST_LIB_FILES))
	sed -n '/^summary by group/,/^$$/p' $(LANE_REPORTS)/boundary_$(LANE_BOUNDARY_STAGE)_slow.rpt
	grep -h "^max paths\|^min paths" $(LANE_REPORTS)/boundary_$(LANE_BOUNDARY_STAGE)_slow.rpt \
		$(LANE_REPORTS)/boundary_$(LANE_BOUNDARY_STAGE)_fast.rpt

# clock insertion delay and the port paths at each corner, on extracted parasitics where a SPEF is given
LANE_CLOCK_DB ?= $(LANE_VIEWS_ODB)
LANE_CLOCK_SPEF_slow ?= $(LANE_DROP_SPEF_SS)
LANE_CLOCK_SPEF_fast ?= $(LANE_DROP_SPEF_FF)
lane_clock_report = CORNER_NAME=$(1) CORNER_LIB_FILES="$(2)" STAGE_DB=$(LANE_CLOCK_DB) SPEF_FILE=$(3) LANE_SDC=$(LANE_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_REPORT) $(ROOT)/flow/lane/clock_report.tcl > $(LANE_REPORTS)/clock_$(1).rpt 2>&1 \
	|| { tail -20 $(LANE_REPORTS)/clock_$(1).rpt; exit 1; }

lane-clock-report:
	mkdir -p $(LANE_REPORTS)
	$(call lane_clock_report,slow,$(LANE_SLOW_LIB_FILES),$(LANE_CLOCK_SPEF_slow))
	$(call lane_clock_report,fast,$(LANE_FAST_LIB_FILES),$(LANE_CLOCK_SPEF_fast))
	grep -h "^clock\|^ports" $(LANE_REPORTS)/clock_slow.rpt $(LANE_REPORTS)/clock_fast.rpt

# approved cells and SLVT share of the final netlist
lane-cells-check: cells
	$(PYTHON) $(ROOT)/scripts/check_cells.py --cells $(CELLS_DIR) --top $(LANE) $(LANE_RESULTS)/6_final.v

LANE_FLAVOUR_STAGES = 1_synth 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route 5_4_eco 5_5_recovery_slow \
	5_5_recovery 6_final
lane-flavour-report:
	mkdir -p $(LANE_REPORTS)/flavours
	for stage in $(LANE_FLAVOUR_STAGES); do \
		STAGE_DB=$(LANE_RESULTS)/$$stage.odb STAGE_LIST=$(LANE_REPORTS)/flavours/$$stage.txt \
			$(LAYOUT_REPORT) $(ROOT)/scripts/flavour_stages.tcl > $(LANE_REPORTS)/flavours/$$stage.log 2>&1 || exit 1; \
	done
	$(PYTHON) $(ROOT)/scripts/flavour_stages.py $(foreach stage,$(LANE_FLAVOUR_STAGES),$(stage)=$(LANE_REPORTS)/flavours/$(stage).txt) \
		| tee $(LANE_REPORTS)/flavours.txt

include $(ROOT)/flow/lane/views.mk

# the lane's routed layout, for the Plan and the README
lane-routed-picture:
	mkdir -p $(ROOT)/doc/images
	LEF_FILES="$(filter-out $(LANE_LEF),$(LEF_FILES))" DEF_FILE=$(LANE_RESULTS)/6_final.def \
		IMAGE_FILE=$(ROOT)/doc/images/tess_lane_routed.png IMAGE_WIDTH=$(README_WIDTH) $(OPENROAD_PICTURE) $(ROOT)/flow/picture.tcl
