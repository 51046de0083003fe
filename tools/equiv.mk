# equivalence of each level's netlists with the RTL: the lane alone, and the top with the lanes and the register
# files as boxes, compared at their pins
EQUIV = eqcheck
EQUIV_REF = gatesyn ref
EQUIV_SYNTH = gatesyn
EQUIV_THREADS ?= 2
EQUIV_BUDGET ?= 1800

# the checker refuses paths through a symbolic link, and build/ is one
EQUIV_DIR := $(shell readlink -m $(BUILD))/equiv
NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/3_place.v)
EQUIV_LANE_SYNTH ?= $(BUILD)/tess_lane/synth/tess_lane.v
EQUIV_LANE_RESULTS ?= $(BUILD)/tess_lane/flow/results/asap7/tess_lane/base
EQUIV_LANE_NETLIST ?= $(firstword $(wildcard $(EQUIV_LANE_RESULTS)/6_final.v) $(EQUIV_LANE_RESULTS)/3_place.v)
EQUIV_LEVELS ?= top lane

EQUIV_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQUIV_SOURCES := $(ROOT)/rtl/tess_pkg.sv $(filter-out %/tess_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_liberty := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

# each level: its module, boxes, clocks, netlists, and the settings its synthesis ran with
equiv_module_top = tess
equiv_module_lane = tess_lane
equiv_boxes_top = $(sort fakeregfile_128x64 tess_lane)
equiv_boxes_lane =
equiv_clocks_top = 'core_clk', 'ring_clk'
equiv_clocks_lane = 'clk'
# the checker needs the control rule off with two clocks; the lane has one, and keeps it
equiv_control_rule_top = off
equiv_control_rule_lane = on
equiv_synth_top = $(SYNTH_DIR)/tess.v
equiv_synth_lane = $(EQUIV_LANE_SYNTH)
equiv_final_top = $(NETLIST)
equiv_final_lane = $(EQUIV_LANE_NETLIST)
# the scan outputs come off each netlist copy. The lanes' scan inputs stay: the RTL wires each to the top's scan input
# that layout stitches into it
equiv_strip_top = --port scan_out
equiv_strip_lane = --port scan_out
equiv_settings_top = SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS)" \
	SYNTH_BLOCK_SOURCES="$(SYNTH_BLOCK_SOURCES)" SYNTH_EFFORT="$(SYNTH_EFFORT)"
equiv_settings_lane = SYNTH_PARAMETERS= SYNTH_BLOCK_LIBS= SYNTH_BLOCK_SOURCES= SYNTH_EFFORT=

# The stages of the top name the lane's cell, which the checker finds only in the reference's boxes file. Each job of
# a level with boxes therefore reads a copy of the stages with that file appended to every stage
equiv_hints = $(if $(equiv_boxes_$(2)),in/hints_$(1),in/stages_$(2))
equiv_boxed_hints = $(if $(equiv_boxes_$(2)),rm -rf $(EQUIV_DIR)/in/hints_$(1) && \
	cp -r $(EQUIV_DIR)/in/stages_$(2) $(EQUIV_DIR)/in/hints_$(1) && \
	for stage in $(EQUIV_DIR)/in/hints_$(1)/*.v; do cat $(EQUIV_DIR)/in/ref_$(2).v.boxes >> $$stage || exit 2; done &&)

# job NAME, level, expected exit status; the netlist copy is in/NAME.v
equiv_run = $(equiv_boxed_hints) \
	sed -e "s|@NETLIST@|in/$(1).v|" -e "s|@REF@|in/ref_$(2).v|g" -e "s|@TOP@|$(equiv_module_$(2))|g" \
		-e "s|@STAGES@|$(equiv_hints)|" -e "s|@CLOCKS@|$(equiv_clocks_$(2))|" -e "s|@LIBERTY@|$(equiv_liberty)|" \
		-e "s|@CONTROL_RULE@|$(equiv_control_rule_$(2))|" \
		-e "s|@NAME@|$(1)|g" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		$(ROOT)/tools/equiv_job.yaml.in > $(EQUIV_DIR)/$(1).yaml && rm -f $(EQUIV_DIR)/out/$(1).json && \
	( cd $(EQUIV_DIR) && { $(EQUIV) --config $(1).yaml > out/$(1).log 2>&1; status=$$?; \
		grep -h "Verdict" out/$(1).log; \
		$(PYTHON) $(ROOT)/tools/equiv_report.py verdict --name $(1) --exit $$status --expect $(3) \
			--report out/$(1).json --netlist in/$(1).v; } )

# each level's netlist of a stage, without the scan outputs, proved in a job of its own; every level runs, and the
# worst exit status stands
define equiv_stage
	status=0; \
	$(foreach level,$(EQUIV_LEVELS),{ test -f $(equiv_$(1)_$(level)) && \
		$(PYTHON) $(ROOT)/tools/equiv_netlist.py strip $(equiv_strip_$(level)) $(equiv_$(1)_$(level)) \
			$(EQUIV_DIR)/in/$(level)_$(1).v && $(call equiv_run,$(level)_$(1),$(level),0); } \
		|| { code=$$?; test $$code -gt $$status && status=$$code; };) \
	exit $$status
endef

.PHONY: equiv-ref equiv-stages equiv-synth equiv-final equiv-cases

# references: the RTL as word-level cells, boxes as given, without the scan outputs
equiv-ref:
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	$(foreach level,$(EQUIV_LEVELS),rm -f $(EQUIV_DIR)/in/ref_$(level).*; \
		$(EQUIV_REF) --top $(equiv_module_$(level)) $(addprefix --lib ,$(EQUIV_LIBS)) \
			$(addprefix --blackbox ,$(equiv_boxes_$(level))) --remove-port scan_out \
			--findings $(EQUIV_DIR)/in/ref_$(level).findings -o $(EQUIV_DIR)/in/ref_$(level).v $(EQUIV_SOURCES) \
			> $(EQUIV_DIR)/out/ref_$(level).log 2>&1 || { tail -20 $(EQUIV_DIR)/out/ref_$(level).log; exit 1; }; \
		$(PYTHON) $(ROOT)/tools/equiv_report.py findings $(EQUIV_DIR)/in/ref_$(level).findings || exit 1;)

# each level's synthesis again with its inner stages as hints; it must give that level's netlist byte for byte
equiv-stages: $(CELLS_DIR)/dont_use.txt
	mkdir -p $(EQUIV_DIR)/out $(EQUIV_DIR)/in
	$(foreach level,$(EQUIV_LEVELS),test -f $(equiv_synth_$(level)); \
		rm -rf $(EQUIV_DIR)/in/stages_$(level) $(EQUIV_DIR)/synth_$(level); \
		$(equiv_settings_$(level)) $(EQUIV_SYNTH) $(ROOT)/tools/equiv_stages.tcl $(EQUIV_DIR)/synth_$(level) $(CELLS_DIR) \
			$(EQUIV_DIR)/in/stages_$(level) $(EQUIV_THREADS) $(equiv_module_$(level)) \
			> $(EQUIV_DIR)/out/stages_$(level).log 2>&1 || { tail -20 $(EQUIV_DIR)/out/stages_$(level).log; exit 1; }; \
		cmp $(EQUIV_DIR)/synth_$(level)/$(equiv_module_$(level)).v $(equiv_synth_$(level)) || { echo "equiv-stages: \
			the rerun gave another netlist than $(equiv_synth_$(level))"; exit 1; };)

equiv-synth: equiv-ref equiv-stages
	$(call equiv_stage,synth)

equiv-final: equiv-ref equiv-stages
	$(call equiv_stage,final)

# one gate changed in each level, which the check must prove different (exit 1): at the top on the ring's forwarding
# path, in the lane where the registered slot valid and reset load the first register of the valid pipeline, whose
# last register is the output out_valid
equiv_mutation_top = --swap NAND2x1:AND2x2 --swap AND2x2:NAND2x1 --port ring_out_data
equiv_mutation_lane = --swap NOR2x1:OR2x2 --swap AND2x2:NAND2x1 --register 'valid[0]$$_DFF_P_'
equiv-cases: equiv-ref equiv-stages
	status=0; \
	$(foreach level,$(EQUIV_LEVELS),{ test -f $(equiv_final_$(level)) && \
		$(PYTHON) $(ROOT)/tools/equiv_netlist.py strip $(equiv_strip_$(level)) $(equiv_final_$(level)) \
			$(EQUIV_DIR)/in/$(level)_cases.v && \
		$(PYTHON) $(ROOT)/tools/equiv_netlist.py mutate $(equiv_mutation_$(level)) $(EQUIV_DIR)/in/$(level)_cases.v \
			$(EQUIV_DIR)/in/$(level)_bad_gate.v && \
		rm $(EQUIV_DIR)/in/$(level)_cases.v && $(call equiv_run,$(level)_bad_gate,$(level),1); } \
		|| { code=$$?; test $$code -gt $$status && status=$$code; };) \
	exit $$status
