ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build
export TESS_BUILD := $(BUILD)
SYNTH_DIR := $(BUILD)/synth
CELLS_DIR := $(SYNTH_DIR)/cells
FLOW_DIR := $(BUILD)/flow
RESULTS := $(FLOW_DIR)/results/asap7/tess/base
LOGS := $(FLOW_DIR)/logs/asap7/tess/base
REPORTS := $(FLOW_DIR)/reports/asap7/tess/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeregfile_128x64 tess_lane
# the open items: the locked list of the testbench, which sign-off reads as the only one
PENDING := $(ROOT)/tb/pending

# the lane block's views: the lane level's own build unless LANE_VIEWS names another folder that holds them.
# Each lane is an instance of the block's cell, whose RTL the top's synthesis leaves out
LANE_VIEWS ?= $(BUILD)/tess_lane/views
export LANE_VIEWS
LANE_GDS := $(LANE_VIEWS)/tess_lane.gds
LANE_CHAINS := $(LANE_VIEWS)/scan_chains.txt
lane_lib = $(LANE_VIEWS)/tess_lane_$(1)_$(2).lib
LANE_SOURCES := $(ROOT)/rtl/tess_lane.sv $(ROOT)/rtl/tess_lane_divider_stage.sv
SYNTH_BLOCK_LIBS ?= $(call lane_lib,func,SS)
SYNTH_BLOCK_SOURCES ?= $(LANE_SOURCES)
XSIM_BLOCK_NETLISTS = $(LANE_VIEWS)/tess_lane.v

$(LANE_VIEWS)/%:
	@echo "the lane's view $@ is missing: build the lane level, or set LANE_VIEWS to a folder that holds its views"; exit 1

include $(ROOT)/tools/tools.mk

# the lane's abstract as the top reads it, with the metal of the lane's GDS in the strips along its pin edges in place
# of the abstract's own obstructions there
LANE_LEF := $(BUILD)/tess_lane/top/tess_lane.lef
$(LANE_LEF): $(LANE_VIEWS)/tess_lane.lef $(LANE_GDS) $(ROOT)/flow/lane_abstract.py
	mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) $(ROOT)/flow/lane_abstract.py $(LANE_VIEWS)/tess_lane.lef $(LANE_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt $@

# the first pass's copies of the lane's views, linked where the lane's build would write them
LANE_DROP ?= /var/cache/lane-drop
lane-drop-views:
	mkdir -p $(BUILD)/tess_lane/views
	for path in $(LANE_DROP)/*; do ln -sfn $$path $(BUILD)/tess_lane/views/; done

LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LANE_LEF)
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(ROOT)/flow/config.mk)

.PHONY: lane-drop-views cells synth synth-lanes floorplan place cts clock-check-cts clock-rows grt route eco finish route-report route-check place-report picture times

# approved cell list
cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/dont_use.txt: $(ROOT)/scripts/approved_cells.tcl
	tclsh $< $(PLATFORM_DIR) $(CELLS_DIR)

# synthesis. The SLVT limit of 28% holds for the final netlist (gds-cells-check), after the flavour recovery; before
# it the synthesized and placed netlists are held to a looser bound, since the top's mapping at high effort takes
# 31.5% SLVT and the recovery took the routed share from 32.3% to 20.6% in run top-plan-3
SLVT_BEFORE_RECOVERY_MAX ?= 35
synth: cells $(SYNTH_BLOCK_LIBS)
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/inputs.txt
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call stage_inputs,write,$(SYNTH_DIR)/inputs.txt,synth)
	$(PYTHON) $(ROOT)/scripts/check_cells.py --cells $(CELLS_DIR) $(addprefix --macro ,$(MACROS)) --max-slvt $(SLVT_BEFORE_RECOVERY_MAX) \
		--units $(SYNTH_DIR)/units.rpt $(SYNTH_DIR)/tess.v
	cat $(SYNTH_DIR)/units.rpt

# trial synthesis at other lane counts, each in a folder of its own, for the sizing rule
SYNTH_LANES ?= 2 3 4
synth-lanes: cells
	for lanes in $(SYNTH_LANES); do \
		$(MAKE) synth BUILD=$(BUILD)/lanes$$lanes CELLS_DIR=$(CELLS_DIR) SYNTH_PARAMETERS="LANES=$$lanes" \
			SYNTH_BLOCK_LIBS= SYNTH_BLOCK_SOURCES= || exit 1; \
	done

# what each stage reads, by content: a stage starts only from a database that the present inputs built
STAGE_READS_synth = $(ROOT)/rtl $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(CELLS_DIR)/dont_use.txt $(SYNTH_BLOCK_LIBS)
STAGE_READS_floorplan = $(SYNTH_DIR)/tess.v $(CELLS_DIR)/dont_use.txt $(ROOT)/constraints $(ROOT)/tools/tools.mk $(LAYOUT_EXE) \
	$(LANE_LEF) $(LANE_VIEWS)/tess_lane.lef $(LANE_GDS) $(ROOT)/flow/lane_abstract.py \
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call lane_lib,$(mode),$(corner)))) \
	$(addprefix $(ROOT)/flow/,config.mk plan.tcl outline.tcl footprint.tcl scan_swap.tcl pdn.tcl)
STAGE_READS_place = $(STAGE_READS_floorplan) $(LANE_CHAINS) $(addprefix $(ROOT)/flow/,scan_stitch.tcl repair.tcl placed_def.tcl \
	place_repair.tcl)
STAGE_READS_cts = $(STAGE_READS_place) $(addprefix $(ROOT)/flow/,clock_pre.tcl clock_post.tcl)
STAGE_READS_grt = $(STAGE_READS_cts)
STAGE_READS_route = $(STAGE_READS_grt)
STAGE_READS_eco = $(STAGE_READS_route) $(ROOT)/tools/eco.tcl $(ROOT)/flow/flavour_recovery.tcl $(ROOT)/flow/flavour_procs.tcl
STAGE_READS_finish = $(STAGE_READS_eco) $(ROOT)/flow/final_pre.tcl $(ROOT)/flow/final_gds.py
empty :=
space := $(empty) $(empty)
SYNTH_PARAMETERS ?=
STAGE_VALUES_synth = parameters=$(subst $(space),_,$(strip $(SYNTH_PARAMETERS))) effort=$(SYNTH_EFFORT)
STAGE_VALUES_floorplan = threads=$(LAYOUT_THREADS) die=$(subst $(space),x,$(strip $(TESS_DIE_SIZE))) back=$(TESS_BACK) \
	stack=$(TESS_LANE_STACK)
STAGE_VALUES_place = $(STAGE_VALUES_floorplan)
STAGE_VALUES_cts = $(STAGE_VALUES_place) hold_margin=$(HOLD_SLACK_MARGIN)
STAGE_VALUES_grt = $(STAGE_VALUES_cts)
STAGE_VALUES_route = $(STAGE_VALUES_grt)
STAGE_VALUES_eco = $(STAGE_VALUES_route) eco_setup_margin=$(ECO_SETUP_MARGIN) eco_hold_margin=$(ECO_HOLD_MARGIN) \
	recovery_floor=$(RECOVERY_FLOOR) eco_clock_skew=$(ECO_CLOCK_SKEW)
STAGE_VALUES_finish = $(STAGE_VALUES_eco)
stage_inputs = $(PYTHON) $(ROOT)/scripts/stage_inputs.py $(1) $(2) $(STAGE_READS_$(3)) --root $(ROOT) \
	$(addprefix --value ,$(STAGE_VALUES_$(3)))

# layout, each target restarting from the stage before it
floorplan: cells $(LANE_LEF) $(call lane_lib,func,SS) $(call lane_lib,func,FF)
	$(call stage_inputs,check,$(SYNTH_DIR)/inputs.txt,synth)
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/tess.v $(RESULTS)/1_2_yosys.v
	cp $(ROOT)/constraints/tess.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_RUN) do-1_synth do-floorplan
	$(call stage_inputs,write,$(RESULTS)/inputs_floorplan.txt,floorplan)

place: cells $(LANE_CHAINS)
	$(call stage_inputs,check,$(RESULTS)/inputs_floorplan.txt,floorplan)
	rm -f $(RESULTS)/3_* $(LOGS)/3_* $(REPORTS)/3_* $(addprefix $(RESULTS)/inputs_,$(addsuffix .txt,place cts grt route eco finish))
	$(LAYOUT_RUN) do-place
	$(call stage_inputs,write,$(RESULTS)/inputs_place.txt,place)
	$(MAKE) place-report picture times

cts: cells
	$(call stage_inputs,check,$(RESULTS)/inputs_place.txt,place)
	rm -f $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_* $(addprefix $(RESULTS)/inputs_,$(addsuffix .txt,cts grt route eco finish))
	$(LAYOUT_RUN) do-cts
	$(call stage_inputs,write,$(RESULTS)/inputs_cts.txt,cts)

# the clock check on the tree as built, with parasitics estimated from placement. On plan-3 and plan-4 that estimate
# was tens of ps off the routed tree in insertion and register-file advance, so the routed clock-check decides. The
# lane blocks are abstracts here, so only their clock pins are measured, not their registers
clock-check-cts:
	status=0; \
	$(call clock_tree,slow,$(RESULTS)/4_cts.def,,$(SLOW_LIB_FILES)) $(worst); \
	$(call clock_tree,fast,$(RESULTS)/4_cts.def,,$(FAST_LIB_FILES),MACRO_ADVANCE_MIN=$(CLOCK_MACRO_ADVANCE_MIN) \
		MACRO_ADVANCE_OPEN=$(CLOCK_MACRO_ADVANCE_OPEN)) $(worst); \
	exit $$status

# the clock at each corner on a stage's database: the registers, each register-file row's advance on the register
# mean and the way from the port to its latest pin, and the lanes' registers by their model. CLOCK_ROWS_PARASITICS
# is placement (the clock plan's estimate) or a SPEF
CLOCK_ROWS_DB ?= $(RESULTS)/4_cts.odb
CLOCK_ROWS_PARASITICS ?= placement
clock_rows = CORNER_NAME=$(1) CORNER_LIB_FILES="$(2)" CLOCK_DB=$(CLOCK_ROWS_DB) CLOCK_PARASITICS=$(3) \
	TESS_SDC=$(ROOT)/constraints/tess.sdc SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_REPORT) $(ROOT)/flow/clock_rows.tcl
clock-rows:
	@$(call clock_rows,slow,$(SLOW_LIB_FILES),$(CLOCK_ROWS_PARASITICS)) > $(REPORTS)/clock_rows_slow.rpt 2>&1
	@$(call clock_rows,fast,$(FAST_LIB_FILES),$(CLOCK_ROWS_PARASITICS)) > $(REPORTS)/clock_rows_fast.rpt 2>&1
	@grep -h "^clock rows\|^registers\|^row\|^lane pin\|^both levels" $(REPORTS)/clock_rows_slow.rpt $(REPORTS)/clock_rows_fast.rpt

grt: cells
	$(call stage_inputs,check,$(RESULTS)/inputs_cts.txt,cts)
	rm -f $(RESULTS)/5_* $(LOGS)/5_* $(REPORTS)/5_* $(addprefix $(RESULTS)/inputs_,$(addsuffix .txt,grt route eco finish))
	$(LAYOUT_RUN) do-5_1_grt
	$(call stage_inputs,write,$(RESULTS)/inputs_grt.txt,grt)

route: cells
	$(call stage_inputs,check,$(RESULTS)/inputs_grt.txt,grt)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_* \
		$(addprefix $(RESULTS)/inputs_,$(addsuffix .txt,route eco finish))
	$(LAYOUT_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_inputs,write,$(RESULTS)/inputs_route.txt,route)

# the last misses are mended on the routed database, always from the router's result in 5_3_fillcell.odb.
# The flavour recovery then keeps a floor of setup slack at the slow corner through every cell it swaps, well
# above the ECO's aim, so that a later ECO has both slack and SLVT share to spend
ECO_SETUP_MARGIN ?= 8
ECO_HOLD_MARGIN ?= 8
# the top's routed clock tree is evened out within this skew (ps) before the ECO's repairs (Tools, Steps)
ECO_CLOCK_SKEW ?= 20
RECOVERY_FLOOR ?= 30
flavour_step = RECOVERY_STEP=$(1) CORNER_LIB_FILES="$(2)" RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTED_SDC=$(ROOT)/constraints/tess.sdc SIGNOFF_MODE=func RECOVERY_FLOOR=$(RECOVERY_FLOOR) \
	RECOVERY_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(LAYOUT_SESSION) $(ROOT)/flow/flavour_recovery.tcl > $(LOGS)/5_5_recovery_$(1).log 2>&1 \
	|| { tail -20 $(LOGS)/5_5_recovery_$(1).log; exit 1; }
eco: cells
	$(call stage_inputs,check,$(RESULTS)/inputs_route.txt,route)
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_5_* $(addprefix $(RESULTS)/inputs_,$(addsuffix .txt,eco finish))
	$(ECO_RUN) > $(LOGS)/5_4_eco.log 2>&1 || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	grep "^worst slack" $(LOGS)/5_4_eco.log
	$(call flavour_step,setup,$(SLOW_LIB_FILES))
	$(call flavour_step,hold,$(FAST_LIB_FILES))
	grep -h "^flavours\|^recovery\|^worst slack" $(LOGS)/5_5_recovery_setup.log $(LOGS)/5_5_recovery_hold.log
	cp $(RESULTS)/5_5_recovery.odb $(RESULTS)/5_route.odb
	$(call stage_inputs,write,$(RESULTS)/inputs_eco.txt,eco)

# the flow's merge adds each cell of the lane's GDS to the top's cell of the same name, so the kit's cells and vias
# that both levels use hold their layout twice, and it dates the stream. The final GDS is written again from the
# merge with each cell once and without dates, so that a build from the same inputs gives the same file
FINAL_GDS_RUN = $(KLAYOUT_PYTHON) $(ROOT)/flow/final_gds.py
finish: cells
	$(call stage_inputs,check,$(RESULTS)/inputs_eco.txt,eco)
	rm -f $(RESULTS)/6_* $(LOGS)/6_* $(REPORTS)/6_* $(RESULTS)/inputs_finish.txt
	$(LAYOUT_RUN) do-finish do-gds
	$(FINAL_GDS_RUN) $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds --block $(LANE_GDS)
	$(call stage_inputs,write,$(RESULTS)/inputs_finish.txt,finish)

# the flow reads the 211120 release of the simple cells, and the later file would define them twice
corner_libs = $(filter-out %_250407.lib.gz,$(foreach flavour,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_$(1)_nldm_*.lib*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(call lane_lib,func,$(1))
SLOW_LIB_FILES := $(call corner_libs,SS)
FAST_LIB_FILES := $(call corner_libs,FF)
# the lane's models of mode shift in place of those of mode func
shift_libs = $(subst tess_lane_func_,tess_lane_shift_,$(1))

place-report:
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
		$(LAYOUT_REPORT) $(ROOT)/flow/place_report.tcl > $(REPORTS)/3_place_slow.rpt 2>&1
	sed -n '/^slow corner/,/^Startpoint/p' $(REPORTS)/3_place_slow.rpt | head -60
	grep -A12 "Final congestion report" $(REPORTS)/3_place_slow.rpt

# routed timing at each corner in a session of its own, and the wiring counts
ROUTED_DB ?= $(RESULTS)/5_route.odb
ROUTED_SDC ?= $(ROOT)/constraints/tess.sdc
route_report = SIGNOFF_MODE=$(1) CORNER_NAME=$(2) CORNER_LIB_FILES="$(3)" ROUTED_DB=$(ROUTED_DB) ROUTED_SDC=$(ROUTED_SDC) \
	ROUTE_DRC_REPORT=$(REPORTS)/5_route_drc.rpt ROUTED_SPEF=$(REPORTS)/5_route_$(2).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_REPORT) $(ROOT)/flow/route_report.tcl > $(REPORTS)/5_route_$(1)_$(2).rpt 2>&1
ROUTE_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/5_route_$(mode)_$(corner).rpt))

route-report:
	$(call route_report,func,slow,$(SLOW_LIB_FILES))
	$(call route_report,func,fast,$(FAST_LIB_FILES))
	$(call route_report,shift,slow,$(call shift_libs,$(SLOW_LIB_FILES)))
	$(call route_report,shift,fast,$(call shift_libs,$(FAST_LIB_FILES)))
	grep -h "extracted parasitics\|^worst slack\|^tns\|^unrouted nets\|^unconnected supply\|^router violations" $(ROUTE_REPORTS)

# threshold-voltage flavours after each stage, with what each stage added, resized and swapped
FLAVOUR_STAGES = 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route 5_4_eco 5_5_recovery_slow \
	5_5_recovery 6_final
flavour-report:
	mkdir -p $(REPORTS)/flavours
	for stage in $(FLAVOUR_STAGES); do \
		STAGE_DB=$(RESULTS)/$$stage.odb STAGE_LIST=$(REPORTS)/flavours/$$stage.txt \
			$(LAYOUT_REPORT) $(ROOT)/scripts/flavour_stages.tcl > $(REPORTS)/flavours/$$stage.log 2>&1 || exit 1; \
	done
	$(PYTHON) $(ROOT)/scripts/flavour_stages.py $(foreach stage,$(FLAVOUR_STAGES),$(stage)=$(REPORTS)/flavours/$(stage).txt) \
		| tee $(REPORTS)/flavours.txt

picture:
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$(FLOW_DIR)/place.png \
		$(OPENROAD_PICTURE) $(ROOT)/flow/picture.tcl

times:
	@grep -H "Elapsed time" $(LOGS)/*.log | sed 's|.*/||'

# continuous integration: specification's checks on the sources, the model, then the layout as far as it goes
SIGNOFF = signoff
SIGNOFF_CONFIG = $(ROOT)/signoff/tess.toml
PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: ci signoff release model-test bench signoff-source signoff-early signoff-rebuilt digests lane-signoff-source \
	lane-signoff-early

model-test:
	$(PYTHON) $(ROOT)/model/test_model.py

bench:
	bash $(ROOT)/tb/run.sh

# the sign-off's own parallel runs, pinned so that its results repeat and its share of the machine is known
SIGNOFF_SOURCE_JOBS ?= 6
SIGNOFF_EARLY_JOBS ?= 3
SIGNOFF_REBUILT_JOBS ?= 1

# the source checks also read the synthesized netlist and the final DEF where they exist, so make ci runs them
# after the layout, never while it writes them
signoff-source:
	cd $(ROOT) && $(SIGNOFF) run signoff/tess.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_SOURCE_JOBS) \
		--out $(BUILD)/signoff/source

signoff-early:
	cd $(ROOT) && $(SIGNOFF) run signoff/tess.toml --early $(PLACED_DEF) -j $(SIGNOFF_EARLY_JOBS)

# the same runs of the lane level, which the top's bench tests where it stands, on the lane's own placed design
LANE_PLACED_DEF = $(LANE_RESULTS)/3_place.def
lane-signoff-source:
	cd $(ROOT) && $(SIGNOFF) run signoff/tess_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_SOURCE_JOBS) \
		--out $(BUILD)/signoff/lane-source

lane-signoff-early:
	cd $(ROOT) && $(SIGNOFF) run signoff/tess_lane.toml --early $(LANE_PLACED_DEF) -j $(SIGNOFF_EARLY_JOBS) \
		--out $(BUILD)/signoff/lane-early

# the layout at full size to GDS, and the project's own checks on it, each beside its failing cases
LAYOUT_STAGES = synth floorplan place cts grt route eco finish
LAYOUT_CHECKS = cells-check cells-check-cases floorplan-check floorplan-check-final floorplan-check-cases \
	slack-check slack-check-cases route-report route-check route-check-cases \
	scan-check scan-check-cases scan-sim scan-sim-cases utilization-check utilization-check-cases \
	clock-check clock-check-cases gds-cells-check gds-cells-check-cases \
	equiv-synth equiv-final equiv-cases xsim xsim-cases

# the views that sign-off compares with the committed ones, and those that the views check reads
VIEWS_BUILT = views-lef views-lib views-tables views-netlist views-sdc views-spef views-gds

signoff-rebuilt:
	cd $(ROOT) && $(SIGNOFF) run signoff/tess.toml --only rebuilt -j $(SIGNOFF_REBUILT_JOBS) --out $(BUILD)/signoff/rebuilt

# make ci and make signoff run their jobs side by side (scripts/ci_jobs.py), each job a make call given as
# NAME|THREADS|AFTER|KIND|ARGUMENTS. THREADS is what the job's pinned counts let it use at once, and the jobs running
# together use at most CI_THREADS. A job starts once the jobs in AFTER have passed. A build job that fails starts no
# further job, as make stops; a check job runs under make -k, and its failure stops only the jobs that wait for it.
# Jobs start in the order given: the layout first, then the long jobs that wait for it. Each job's log is
# build/ci/NAME.log, and build/ci/summary.txt gives each job's result and time. CI_MAKE_FLAGS (--trace, say) is
# added to each job's make call
CI_THREADS ?= 15
CI_REPORT_THREADS ?= 2
CI_VIEWS_SESSIONS ?= 2
CI_LOGS = $(BUILD)/ci
CI_MAKE_FLAGS ?=
ci_layout = LAYOUT_THREADS=$(LAYOUT_THREADS)
ci_report = REPORT_THREADS=$(CI_REPORT_THREADS)
ci_views = -j $(CI_VIEWS_SESSIONS) $(ci_report)
ci_views_threads = $(shell echo $$(($(CI_VIEWS_SESSIONS) * $(CI_REPORT_THREADS))))
# the reference, the stages and the cell models are made once, before the jobs that read them
ci_equiv = -o equiv-ref -o equiv-stages
ci_equiv_after = equiv-ref,equiv-stages
# each lane count's bench and the scan simulation build with two compile jobs, then run on one
CI_BENCH_THREADS = 2
CI_SCAN_SIM_THREADS = 2
# the flat timing's four sessions run side by side, each on the reports' thread count
ci_flat_threads = $(shell echo $$((4 * $(CI_REPORT_THREADS))))

# the lane level first: the top's synthesis reads its model, and the top's layout its abstract and GDS
LANE_STAGES = lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-eco lane-finish
CI_LANE_JOBS = 'lane-synth|$(SYNTH_THREADS)|-|build|lane-synth' \
	'lane-layout|$(LAYOUT_THREADS)|lane-synth|build|$(filter-out lane-synth,$(LANE_STAGES)) $(ci_layout)' \
	'lane-views|$(CI_REPORT_THREADS)|lane-layout|build|lane-views $(ci_report)'
CI_LAYOUT_JOBS = $(CI_LANE_JOBS) 'synth|$(SYNTH_THREADS)|lane-views|build|synth' \
	'place|$(LAYOUT_THREADS)|synth|build|floorplan place $(ci_layout)' \
	'layout|$(LAYOUT_THREADS)|place|build|cts grt route eco finish $(ci_layout)'
CI_SOURCE_JOBS = 'model-test|1|-|build|model-test' \
	$(foreach lanes,$(BENCH_LANES),'bench-lanes-$(lanes)|$(CI_BENCH_THREADS)|-|build|bench-lanes-$(lanes)')
# checks that need the sources, the synthesized netlist or the placed design only
CI_EARLY_CHECKS = 'equiv-ref|1|-|check|equiv-ref' \
	'equiv-stages|$(EQUIV_THREADS)|synth|check|equiv-stages' \
	'equiv-synth|$(EQUIV_THREADS)|$(ci_equiv_after)|check|$(ci_equiv) equiv-synth' \
	'cells-check|1|place|check|cells-check' \
	'floorplan-check|1|place|check|floorplan-check' \
	'slack-check|1|place|check|slack-check' \
	'cells-check-cases|1|synth|check|cells-check-cases' \
	'gds-cells-check-cases|1|synth|check|gds-cells-check-cases' \
	'floorplan-check-cases|1|lane-views|check|floorplan-check-cases' \
	'slack-check-cases|1|-|check|slack-check-cases' \
	'route-check-cases|1|-|check|route-check-cases' \
	'utilization-check-cases|1|lane-views|check|utilization-check-cases'
# checks of the finished layout, the longest first. The scan check's cases write the swapped chain file that the scan
# simulation's cases read, so the simulation's wait for them
CI_LAYOUT_CHECKS = 'equiv-cases|$(EQUIV_THREADS)|$(ci_equiv_after),layout|check|$(ci_equiv) equiv-cases' \
	'scan-check-cases|1|layout|check|scan-check-cases' \
	'scan-sim-cases|$(CI_SCAN_SIM_THREADS)|scan-check-cases|check|scan-sim-cases' \
	'clock-check|1|layout|check|clock-check' \
	'clock-check-cases|1|layout|check|clock-check-cases' \
	'views|$(ci_views_threads)|layout|build|$(ci_views) $(VIEWS_BUILT)' \
	'views-check|$(ci_views_threads)|views|check|$(ci_views) views-check' \
	'views-check-cases|$(CI_REPORT_THREADS)|views|check|$(ci_report) views-check-cases' \
	'scan-sim|$(CI_SCAN_SIM_THREADS)|layout|check|scan-sim' \
	'equiv-final|$(EQUIV_THREADS)|$(ci_equiv_after),layout|check|$(ci_equiv) equiv-final' \
	'floorplan-check-final|1|layout|check|floorplan-check-final' \
	'route-check|1|route-report|check|route-check' \
	'scan-check|1|layout|check|scan-check' \
	'utilization-check|1|layout|check|utilization-check' \
	'gds-cells-check|1|layout|check|gds-cells-check' \
	'xsim-models|1|-|check|xsim-models' \
	'xsim|$(XSIM_THREADS)|xsim-models,layout|check|-o xsim-models xsim' \
	'xsim-cases|$(XSIM_THREADS)|xsim-models,layout|check|-o xsim-models xsim-cases' \
	'lane-route-report|$(CI_REPORT_THREADS)|lane-layout|check|lane-route-report $(ci_report)' \
	'backlog|$(CI_BENCH_THREADS)|-|check|backlog'

# the flat timing and its cases hold 8 threads each for the longest chain after the layout, so they are taken
# before the sign-off's source checks, which would otherwise hold their threads (ci-19: 30.5 minutes, of which the
# flat jobs waited 9.5 for threads)
CI_FLAT_JOBS = 'route-report|$(CI_REPORT_THREADS)|layout|check|$(ci_report) route-report' \
	'flat-timing|$(ci_flat_threads)|route-report|check|flat-timing $(ci_report)' \
	'flat-timing-cases|$(ci_flat_threads)|route-report|check|flat-timing-cases $(ci_report)'

CI_JOBS = $(CI_LAYOUT_JOBS) $(CI_FLAT_JOBS) 'signoff-source|$(SIGNOFF_SOURCE_JOBS)|layout|build|signoff-source' \
	'lane-signoff-source|$(SIGNOFF_SOURCE_JOBS)|signoff-source|build|lane-signoff-source' \
	$(CI_SOURCE_JOBS) \
	$(CI_EARLY_CHECKS) 'signoff-early|$(SIGNOFF_EARLY_JOBS)|place|check|signoff-early' \
	'lane-signoff-early|$(SIGNOFF_EARLY_JOBS)|lane-layout|check|lane-signoff-early' \
	$(CI_LAYOUT_CHECKS) 'signoff-rebuilt|$(SIGNOFF_REBUILT_JOBS)|views|check|signoff-rebuilt'
SIGNOFF_JOBS = $(CI_LAYOUT_JOBS) $(CI_FLAT_JOBS) $(CI_SOURCE_JOBS) $(CI_EARLY_CHECKS) $(CI_LAYOUT_CHECKS)

# what each run must make, each target in one job: the runner refuses a job list that drops or adds one. The
# equivalence reference and stages and the simulation's cell models are made once, by jobs of their own
SIGNOFF_TARGETS = model-test $(BENCH_LANES:%=bench-lanes-%) $(LANE_STAGES) lane-views $(LAYOUT_STAGES) $(VIEWS_BUILT) \
	$(LAYOUT_CHECKS) views-check views-check-cases equiv-ref equiv-stages xsim-models flat-timing flat-timing-cases backlog \
	lane-route-report
CI_TARGETS = $(SIGNOFF_TARGETS) signoff-source signoff-early signoff-rebuilt lane-signoff-source lane-signoff-early

ci_run = $(PYTHON) $(ROOT)/scripts/ci_jobs.py --threads $(CI_THREADS) --root $(ROOT) --log-dir $(CI_LOGS) \
	--make $(MAKE) $(addprefix --make-flag=,$(CI_MAKE_FLAGS))

.PHONY: ci-list

ci:
	@$(ci_run) --name ci --expect "$(CI_TARGETS)" $(CI_JOBS)

# the jobs and their make calls, without running them
ci-list:
	@$(ci_run) --list --expect "$(CI_TARGETS)" $(CI_JOBS)


# everything from a clean checkout to GDS, the project's own checks, the whole sign-off run, then the views.
# SIGNOFF_ARGS takes --record or --release; the views name the layout run of record
SIGNOFF_ARGS ?=
VIEWS_RUN ?= ci-19
signoff:
	@$(ci_run) --name signoff --expect "$(SIGNOFF_TARGETS)" $(SIGNOFF_JOBS)
	cd $(ROOT) && status=0; \
		$(SIGNOFF) run signoff/tess_lane.toml $(SIGNOFF_ARGS) || status=$$?; \
		$(SIGNOFF) run signoff/tess.toml $(SIGNOFF_ARGS) || status=$$?; \
		exit $$status
	$(MAKE) views VIEWS_RUN=$(VIEWS_RUN)

# the release run: nothing may be open
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

# the small picture that the README shows
README_WIDTH ?= 1200
readme-picture:
	mkdir -p $(ROOT)/doc/images
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(ROOT)/doc/images/tess_placed.png IMAGE_WIDTH=$(README_WIDTH) \
		$(OPENROAD_PICTURE) $(ROOT)/flow/picture.tcl

# the routed layout at three lanes; release 2.0's picture, which the README shows, is doc/images/tess_routed.png
ROUTED_IMAGE ?= $(ROOT)/doc/images/tess3_routed.png
routed-picture:
	mkdir -p $(ROOT)/doc/images
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(ROUTED_IMAGE) IMAGE_WIDTH=$(README_WIDTH) \
		$(OPENROAD_PICTURE) $(ROOT)/flow/picture.tcl

# negative setup slack after placement fails unless tb/pending lists it
slack-check:
	$(PYTHON) $(ROOT)/scripts/check_slack.py place $(REPORTS)/3_detailed_place.rpt $(PENDING)

# the cases are judged against an empty list of open items, so that a listed item cannot make them pass; then a met
# slack that a list holds as open must fail
slack-check-cases:
	$(PYTHON) $(ROOT)/scripts/check_slack.py place $(ROOT)/tests/cases/slack_negative.rpt /dev/null; test $$? -eq 1
	mkdir -p $(CHECK_CASES)
	sed 's/^worst slack max -12.50$$/worst slack max 12.50/' $(ROOT)/tests/cases/slack_negative.rpt > $(CHECK_CASES)/slack_met.rpt
	grep -q '^worst slack max 12.50$$' $(CHECK_CASES)/slack_met.rpt
	echo 'place_slack  a case: listed while met' > $(CHECK_CASES)/pending_place_slack
	$(PYTHON) $(ROOT)/scripts/check_slack.py place $(CHECK_CASES)/slack_met.rpt /dev/null
	$(PYTHON) $(ROOT)/scripts/check_slack.py place $(CHECK_CASES)/slack_met.rpt $(CHECK_CASES)/pending_place_slack; test $$? -eq 1

# the routed design: setup, hold and constraints at both corners, then wiring, supply and router counts
route-check:
	$(PYTHON) $(ROOT)/scripts/check_slack.py route $(PENDING) $(ROUTE_REPORTS)

route-check-cases:
	$(PYTHON) $(ROOT)/scripts/check_slack.py route /dev/null $(ROOT)/tests/cases/route_bad.rpt; test $$? -eq 1

include $(ROOT)/scripts/checks.mk
include $(ROOT)/tb/lanes.mk
include $(ROOT)/flow/views.mk
include $(ROOT)/tests/scan/scan.mk
include $(ROOT)/tests/backlog/backlog.mk
include $(ROOT)/flow/lane/lane.mk
include $(ROOT)/flow/flat_timing.mk

# content digests of a build's results, to compare two builds of one commit
DIGEST_FILES = $(SYNTH_DIR)/tess.v $(addprefix $(RESULTS)/,2_floorplan.odb 3_place.odb 3_place.def 4_cts.odb 5_1_grt.odb \
	5_route.odb 6_final.odb 6_final.def 6_final.v 6_final.gds)
digests:
	cd $(BUILD) && $(PYTHON) $(ROOT)/scripts/layout_digest.py $(DIGEST_FILES:$(BUILD)/%=%) | tee $(BUILD)/digests.txt

# the placed design by unit, for the Plan
UNITS_IMAGE ?= $(ROOT)/doc/images/tess_units_placed.png
units-picture:
	mkdir -p $(dir $(UNITS_IMAGE))
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(PLACED_DEF) REGIONS_FILE=$(RESULTS)/regions.txt \
		IMAGE_FILE=$(UNITS_IMAGE) IMAGE_WIDTH=$(README_WIDTH) \
		$(OPENROAD_PICTURE) $(ROOT)/flow/unit_picture.tcl

# routing demand estimated on the placed design, by region, with its picture
CONGESTION_IMAGE ?= $(FLOW_DIR)/congestion.png
congestion-picture:
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(PLACED_DEF) REGIONS_FILE=$(RESULTS)/regions.txt HEATMAP_FILE=$(REPORTS)/3_place_rudy.csv \
		IMAGE_FILE=$(CONGESTION_IMAGE) IMAGE_WIDTH=$(README_WIDTH) \
		$(OPENROAD_PICTURE) $(ROOT)/flow/congestion_picture.tcl > $(REPORTS)/3_place_congestion_map.rpt 2>&1
	sed -n '/^window/,/^broadcast/p' $(REPORTS)/3_place_congestion_map.rpt

# cell area and density per floorplan region after placement, and each unit's share in its own region
region-report:
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(PLACED_DEF) REGIONS_FILE=$(RESULTS)/regions.txt \
		$(OPENROAD_RUN) $(ROOT)/flow/region_report.tcl > $(REPORTS)/3_place_regions.rpt
	sed -n '/^region report/,$$p' $(REPORTS)/3_place_regions.rpt
