# synthesis
SYNTHESIS = gatesyn
# the top's mapping effort. On the RTL with the coefficient unit's split products, max met the clock by the estimate
# (0 ps to spare) where high missed it by 83 ps (runs syn-17 and syn-16); high's miss of 47 ps on the earlier
# RTL placed 57.65 ps short (top-route-2)
SYNTH_EFFORT ?= max
SYNTH_ENV = SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS)" \
	SYNTH_BLOCK_SOURCES="$(SYNTH_BLOCK_SOURCES)" SYNTH_EFFORT="$(SYNTH_EFFORT)"
SYNTH_RUN = $(SYNTH_ENV) $(SYNTHESIS) $(ROOT)/tools/synth.tcl $(SYNTH_DIR) $(CELLS_DIR)
# the closing lines of a synthesis log: cells and the estimated slack, and the slack of the tool's own timing
SYNTH_SUMMARY = grep -h "FLOW-040\|^wns\|^tns"
# the thread count that the synthesis script sets, which make ci counts for the synthesis job
SYNTH_THREADS := $(shell sed -n 's/^set_thread_count \([0-9]*\)$$/\1/p' $(ROOT)/tools/synth.tcl)

# layout on the flow scripts, with the router's own binary in place of OpenROAD
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
# the flow's configuration: the top's, unless a level of its own names another
LAYOUT_CONFIG = $(ROOT)/flow/config.mk
LAYOUT_RUN = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(FLOW_DIR) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELLS_DIR)/dont_use.txt) DFFHQx4_ASAP7_75t_*" \
	CTS_ARGS="$(CLOCK_TREE_ARGS)"

# the tree builder trades skew for slack unless it is bounded (ps)
CLOCK_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 \
	-buf_list {$(foreach size,x4f x6f x8 x12f x16f x24,BUF$(size)_ASAP7_75t_SL)}

# sessions that only read a finished layout (placement and routed timing reports, the views and their check) take
# a thread count of their own, the layout's unless given: make ci pins it lower so that several run side by side
REPORT_THREADS ?= $(LAYOUT_THREADS)

# open tools for pictures and checks
OPENROAD = openroad
OPENROAD_RUN = $(OPENROAD) -no_init -exit
OPENROAD_PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit
# OpenSTA for flat timing across the levels, on the report sessions' thread count
STA_RUN = sta -no_init -threads $(REPORT_THREADS) -exit
PYTHON = python3
KLAYOUT_PYTHON = $(PYTHON_EXE)
LAYOUT_REPORT = $(LAYOUT_EXE) -no_init -threads $(REPORT_THREADS) -exit
LAYOUT_SESSION = $(LAYOUT_EXE) -no_init -threads $(LAYOUT_THREADS) -exit
# the report session warns that a netlist linked without LEF can only be timed, which is all that flat timing asks
LAYOUT_REPORT_EXPECTED_WARNINGS = LPN-0068

# equivalence of the netlists with the RTL, and the four-state simulation of a netlist
include $(ROOT)/tools/equiv.mk
include $(ROOT)/tools/xsim.mk

# setup and hold repair on the routed database with extracted parasitics, before the final report: a layout stage,
# on the layout's thread count
ECO_FILL_CELLS = $(foreach flavour,L R SL,$(addsuffix $(flavour),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
	DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_RUN = RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	FAST_LIB_FILES="$(FAST_LIB_FILES)" FILL_CELLS="$(ECO_FILL_CELLS)" \
	DONT_USE_CELLS="$$(tr '\n' ' ' < $(CELLS_DIR)/dont_use.txt) DFFHQx4_ASAP7_75t_*" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) \
	$(LAYOUT_SESSION) $(ROOT)/tools/eco.tcl

# trial synthesis of one unit as the top under constraints of its own, for example
# make synth-unit UNIT=tess_scheduler UNIT_SDC=constraints/scheduler_unit.sdc SYNTH_PARAMETERS="LANES=3 RECORDS=2"
UNIT_THREADS ?= 4
UNIT_DIR = $(BUILD)/unit_synth/$(UNIT)

.PHONY: synth-unit

synth-unit: $(CELLS_DIR)/dont_use.txt
	test -n "$(UNIT)" && test -f "$(ROOT)/$(UNIT_SDC)"
	mkdir -p $(UNIT_DIR)
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" $(SYNTHESIS) $(ROOT)/tools/unit_synth.tcl $(UNIT_DIR) $(CELLS_DIR) $(UNIT) \
		$(ROOT)/$(UNIT_SDC) $(UNIT_THREADS) > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(UNIT_DIR)/synth.log
