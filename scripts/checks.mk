# layout checks on the flow's results, each with a case target that runs it on inputs it must refuse

.PHONY: cells-check cells-check-cases floorplan-check floorplan-check-final floorplan-check-cases utilization-check utilization-check-cases clock-check clock-check-cases gds-cells-check \
	gds-cells-check-cases

# the lane is hardened in a flow of its own and placed three times in the top
LANE_MODULE := tess_lane
LANE_INSTANCES := 3
CHECK_LANE_BUILD ?= $(BUILD)/tess_lane
CHECK_LANE_RESULTS ?= $(CHECK_LANE_BUILD)/flow/results/asap7/tess_lane/base
CHECK_LANE_SYNTH ?= $(CHECK_LANE_BUILD)/synth/tess_lane.v
CHECK_LANE_PLACED ?= $(CHECK_LANE_RESULTS)/3_place.v
CHECK_LANE_PLACED_DEF ?= $(CHECK_LANE_RESULTS)/3_place.def
CHECK_LANE_DEF ?= $(CHECK_LANE_RESULTS)/6_final.def
CHECK_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/6_final.v
CHECK_LANE_GDS ?= $(CHECK_LANE_RESULTS)/6_final.gds
CHECK_LANE_SPEF_SLOW ?= $(CHECK_LANE_BUILD)/views/tess_lane_SS.spef
CHECK_LANE_SPEF_FAST ?= $(CHECK_LANE_BUILD)/views/tess_lane_FF.spef
CHECK_LANE_LEF ?= $(CHECK_LANE_BUILD)/views/tess_lane.lef
# the top reads the lane's abstract that its layout read, or the lane's own where LEF_FILES names none
CHECK_LANE_LEF_FILES = $(filter-out %/$(LANE_MODULE).lef,$(LEF_FILES))
CHECK_TOP_LEF_FILES = $(if $(filter %/$(LANE_MODULE).lef,$(LEF_FILES)),$(LEF_FILES),$(LEF_FILES) $(CHECK_LANE_LEF))

CHECK_DEF ?= $(RESULTS)/6_final.def
CHECK_SPEF ?= $(RESULTS)/6_final.spef
CHECK_SPEF_SLOW ?= $(CHECK_SPEF)
CHECK_SPEF_FAST ?= $(CHECK_SPEF)
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_GDS ?= $(RESULTS)/6_final.gds
CHECK_CASES := $(BUILD)/check_cases

# floorplan of each level, placed and final, each against its own rules
FLOORPLAN_DEF ?= $(RESULTS)/3_place.def
FLOORPLAN_LANE_DEF ?= $(CHECK_LANE_PLACED_DEF)
LANE_FLOW_CONFIG := $(ROOT)/flow/lane/config.mk
lane_flow_setting = $(shell sed -n 's/^export $(1) *?*= *//p' $(LANE_FLOW_CONFIG))

# level, LEF files, DEF and the flow configuration's routing layers
floorplan = FLOORPLAN_LEVEL=$(1) LEF_FILES="$(2)" DEF_FILE=$(3) MIN_ROUTING_LAYER=$(4) MAX_ROUTING_LAYER=$(5) \
	MIN_CLK_ROUTING_LAYER=$(6) $(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl
floorplan_top = $(call floorplan,top,$(CHECK_TOP_LEF_FILES),$(1),$(call flow_setting,MIN_ROUTING_LAYER),$(strip \
	$(call flow_setting,MAX_ROUTING_LAYER)),$(call flow_setting,MIN_CLK_ROUTING_LAYER))
floorplan_lane = $(call floorplan,lane,$(CHECK_LANE_LEF_FILES),$(1),$(strip \
	$(call lane_flow_setting,MIN_ROUTING_LAYER)),$(call lane_flow_setting,MAX_ROUTING_LAYER),$(strip \
	$(call lane_flow_setting,MIN_CLK_ROUTING_LAYER)))

# the row $(1) where the list $(2) (tb/pending unless given) holds it, else 0. The shell looks it up as the recipe
# line runs, because make expands a whole recipe before its first line and a case writes its list in an earlier one
pending_open = $$(grep -qs '^$(1) ' $(or $(2),$(PENDING)) && echo $(1) || echo 0)
# the stage whose utilization the top's band judges, which names its row in the pending list
FLOORPLAN_STAGE ?= placed

# the lane first, whose cell area the top's utilization counts in place of the lane blocks' outlines, as the plan's
# utilization at floorplan counts the flat block's cells
FLOORPLAN_FIGURES = $(BUILD)/floorplan_check/$(notdir $(FLOORPLAN_LANE_DEF)).txt
floorplan-check:
	mkdir -p $(dir $(FLOORPLAN_FIGURES))
	rm -f $(FLOORPLAN_FIGURES)
	status=0; \
	FIGURES_FILE=$(FLOORPLAN_FIGURES) $(call floorplan_lane,$(FLOORPLAN_LANE_DEF)) $(worst); \
	UTILIZATION_OPEN=$(call pending_open,floorplan_utilization_$(FLOORPLAN_STAGE)) BLOCK_FIGURES=$(FLOORPLAN_FIGURES) \
		$(call floorplan_top,$(FLOORPLAN_DEF)) $(worst); \
	exit $$status

floorplan-check-final:
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(CHECK_DEF) FLOORPLAN_LANE_DEF=$(CHECK_LANE_DEF) FLOORPLAN_STAGE=final

# a case run whose failures must be exactly those listed in the case's .expected file
refused_exactly = $(1) > $(CHECK_CASES)/$(2).log; status=$$?; cat $(CHECK_CASES)/$(2).log; test $$status -eq 1 && \
	grep '^FAIL' $(CHECK_CASES)/$(2).log | diff - $(ROOT)/tests/cases/$(2).expected

# a case run that must pass, whose output must hold the figure given
passed_with = $(1) > $(CHECK_CASES)/$(2).log; status=$$?; cat $(CHECK_CASES)/$(2).log; \
	test $$status -eq 0 && grep -q "$(3)" $(CHECK_CASES)/$(2).log

# a top within the utilization band, judged with the list $(2) that may hold the band of stage $(1) open
FLOORPLAN_CASES := $(CHECK_CASES)/floorplan
floorplan_band = UTILIZATION_OPEN=$(call pending_open,floorplan_utilization_$(1),$(2)) $(strip \
	)$(call floorplan,top,$(case_lefs),$(FLOORPLAN_CASES)/band_met.def,M2,M7,M4)

# the levels case's top, with the lane abstract $(1)
levels_case = $(call floorplan,top,$(CHECK_LANE_LEF_FILES) $(1),$(ROOT)/tests/cases/floorplan_levels.def,M2,M7,M4)

# hand-written floorplans, which the check must refuse: one that breaks each rule of the top, a top whose lane
# blocks stand off the lane period or in the register file's orientation, and a lane with pins and supply shapes off
# their sides and layers and a height off the period. The period follows the case abstract's pin layers: 0.192 um
# from M4 and M6, 0.576 um with the output pin moved from M4 to M2, and none with every signal pin on M5, which the
# check cannot judge. A lane whose height is on the period, off 8.64 and 0.27 um, loses only its height failure.
# Then a top at 67.13% that keeps every rule passes against an empty list and fails where the list holds its band
# open, at either stage, and the same top with one lane block in MX fails on that alone
floorplan-check-cases: $(LANE_LEF)
	mkdir -p $(CHECK_CASES)
	$(call floorplan,top,$(LEF_FILES),$(ROOT)/tests/cases/floorplan_bad.def,M1,M9,M2); test $$? -eq 1
	$(call refused_exactly,$(call levels_case,$(ROOT)/tests/cases/tess_lane_case.lef),floorplan_levels)
	grep -q '^lane period: 0.192 um in y, from the pitches of M4 (0.048 um) and M6 (0.064 um),' \
		$(CHECK_CASES)/floorplan_levels.log
	$(call refused_exactly,$(call floorplan,lane,$(LEF_FILES),$(ROOT)/tests/cases/floorplan_lane_bad.def,M2,M7,M4),$(strip \
		floorplan_lane_bad))
	rm -rf $(FLOORPLAN_CASES)
	mkdir -p $(FLOORPLAN_CASES)
	sed '/PIN out_valid/,/END out_valid/s/LAYER M4 ;/LAYER M2 ;/' $(ROOT)/tests/cases/tess_lane_case.lef \
		> $(FLOORPLAN_CASES)/tess_lane_m2.lef
	! cmp -s $(ROOT)/tests/cases/tess_lane_case.lef $(FLOORPLAN_CASES)/tess_lane_m2.lef
	$(call refused_exactly,$(call levels_case,$(FLOORPLAN_CASES)/tess_lane_m2.lef),floorplan_levels_m2)
	grep -q '^lane period: 0.576 um in y, from the pitches of M2 (0.036 um) and M4 (0.048 um) and M6 (0.064 um),' \
		$(CHECK_CASES)/floorplan_levels_m2.log
	sed 's/LAYER M[46] ;/LAYER M5 ;/' $(ROOT)/tests/cases/tess_lane_case.lef > $(FLOORPLAN_CASES)/tess_lane_m5.lef
	! grep -q 'LAYER M[46] ;' $(FLOORPLAN_CASES)/tess_lane_m5.lef
	$(call levels_case,$(FLOORPLAN_CASES)/tess_lane_m5.lef) > $(CHECK_CASES)/floorplan_levels_m5.log; test $$? -eq 2
	grep -q '^error: no signal pin of the abstract of tess_lane lies on a horizontal routing layer' \
		$(CHECK_CASES)/floorplan_levels_m5.log
	sed 's/^DIEAREA ( 0 0 ) ( 34560 51300 ) ;$$/DIEAREA ( 0 0 ) ( 34560 50112 ) ;/' \
		$(ROOT)/tests/cases/floorplan_lane_bad.def > $(FLOORPLAN_CASES)/lane_on_period.def
	! cmp -s $(ROOT)/tests/cases/floorplan_lane_bad.def $(FLOORPLAN_CASES)/lane_on_period.def
	sed '/^FAIL: die height /d' $(ROOT)/tests/cases/floorplan_lane_bad.expected > $(FLOORPLAN_CASES)/lane_on_period.expected
	! cmp -s $(ROOT)/tests/cases/floorplan_lane_bad.expected $(FLOORPLAN_CASES)/lane_on_period.expected
	$(call floorplan,lane,$(LEF_FILES),$(FLOORPLAN_CASES)/lane_on_period.def,M2,M7,M4) \
		> $(CHECK_CASES)/floorplan_lane_on_period.log; test $$? -eq 1
	grep '^FAIL' $(CHECK_CASES)/floorplan_lane_on_period.log | diff - $(FLOORPLAN_CASES)/lane_on_period.expected
	$(PYTHON) $(ROOT)/tests/cases/floorplan_band.py $(FLOORPLAN_CASES)/band_met.def
	$(call passed_with,$(call floorplan_band,placed,/dev/null),floorplan_band_met,utilization 67.13%)
	$(foreach stage,placed final,echo 'floorplan_utilization_$(stage)  a case: listed while met' \
		> $(FLOORPLAN_CASES)/pending_$(stage);)
	$(call refused_for,$(call floorplan_band,placed,$(FLOORPLAN_CASES)/pending_placed),floorplan_band_placed,$(strip \
		)^FAIL: utilization 67.13% is within .* (row floorplan_utilization_placed))
	$(call refused_for,$(call floorplan_band,final,$(FLOORPLAN_CASES)/pending_final),floorplan_band_final,$(strip \
		)^FAIL: utilization 67.13% is within .* (row floorplan_utilization_final))
	$(PYTHON) $(ROOT)/tests/cases/floorplan_band.py --mirror 1 $(FLOORPLAN_CASES)/band_mirrored.def
	$(call refused_exactly,$(call floorplan,top,$(case_lefs),$(FLOORPLAN_CASES)/band_mirrored.def,M2,M7,M4),$(strip \
		floorplan_lane_mx))

# utilization, percent of the core. The plan gives 62% at floorplan and no bound after it, so the flow's upper limit
# of 75% stands for the top until it does. The lane is bounded in its own core at the density of the densest lane
# that placed, routed clean and met timing alone (84.28% routed, run lane-r4-3), since the plan sets the lane's width
# by what its own placement and global route accept. At the top, each lane block counts with the
# cells, taps and macros inside it rather than its outline, because the bound keeps room to place and route cells
# and the lane's own free rows are no cells; the figure is then the one that release 2's flat block reported. The
# top with the lane blocks as macros is printed beside it and not bounded
UTILIZATION_PLANNED ?= 62
UTILIZATION_MAX ?= 75
LANE_UTILIZATION_MAX ?= 85
UTILIZATION_FIGURES := $(BUILD)/utilization

# LEF files, DEF, limits of the core and the free area, and further settings
utilization = LEF_FILES="$(1)" DEF_FILE=$(2) UTILIZATION_MAX=$(3) FREE_UTILIZATION_MAX=$(4) $(5) \
	$(OPENROAD_RUN) $(ROOT)/scripts/check_utilization.tcl

# the lane first, whose areas the top's whole-block figure reads
utilization-check:
	mkdir -p $(UTILIZATION_FIGURES)
	rm -f $(UTILIZATION_FIGURES)/$(LANE_MODULE).txt
	status=0; \
	$(call utilization,$(CHECK_LANE_LEF_FILES),$(CHECK_LANE_DEF),$(LANE_UTILIZATION_MAX),$(FREE_UTILIZATION_MAX),$(strip \
		FIGURES_FILE=$(UTILIZATION_FIGURES)/$(LANE_MODULE).txt)) $(worst); \
	$(call utilization,$(CHECK_TOP_LEF_FILES),$(CHECK_DEF),$(UTILIZATION_MAX),$(FREE_UTILIZATION_MAX),$(strip \
		UTILIZATION_PLANNED=$(UTILIZATION_PLANNED) BLOCK_FIGURES=$(UTILIZATION_FIGURES)/$(LANE_MODULE).txt)) $(worst); \
	exit $$status

# a small layout at 84% of its core and 83% of its free area, refused on each bound, and layouts that cannot be read.
# At two levels, a lane at 87.83% of its core is refused, and so is the top that holds three of it (76.95% of its
# core), where three lanes at 67.00% leave it at 62.18%. Figures that are missing or of a block of another size
# cannot be used
UTILIZATION_CASES := $(CHECK_CASES)/utilization
case_lefs = $(CHECK_LANE_LEF_FILES) $(ROOT)/tests/cases/tess_lane_case.lef
utilization-check-cases: $(LANE_LEF)
	$(call utilization,$(LEF_FILES),$(ROOT)/tests/cases/utilization_over.def,$(UTILIZATION_MAX),); test $$? -eq 1
	$(call utilization,$(LEF_FILES),$(ROOT)/tests/cases/utilization_over.def,90,80); test $$? -eq 1
	$(call utilization,$(LEF_FILES),$(ROOT)/tests/cases/utilization_unparsed.def,$(UTILIZATION_MAX),); test $$? -eq 2
	$(call utilization,$(LEF_FILES),$(CHECK_CASES)/missing.def,$(UTILIZATION_MAX),); test $$? -eq 2
	rm -rf $(UTILIZATION_CASES)
	$(PYTHON) $(ROOT)/tests/cases/utilization_levels.py $(UTILIZATION_CASES)
	$(call refused_exactly,$(call utilization,$(CHECK_LANE_LEF_FILES),$(UTILIZATION_CASES)/utilization_lane_over.def,$(strip \
		$(LANE_UTILIZATION_MAX)),,FIGURES_FILE=$(UTILIZATION_CASES)/lane_over.txt),utilization_lane_over)
	$(call refused_exactly,$(call utilization,$(case_lefs),$(UTILIZATION_CASES)/utilization_top.def,$(UTILIZATION_MAX),,$(strip \
		BLOCK_FIGURES=$(UTILIZATION_CASES)/lane_over.txt)),utilization_top_over)
	$(call utilization,$(CHECK_LANE_LEF_FILES),$(UTILIZATION_CASES)/utilization_lane_within.def,$(LANE_UTILIZATION_MAX),,$(strip \
		FIGURES_FILE=$(UTILIZATION_CASES)/lane_within.txt))
	$(call utilization,$(case_lefs),$(UTILIZATION_CASES)/utilization_top.def,$(UTILIZATION_MAX),,$(strip \
		BLOCK_FIGURES=$(UTILIZATION_CASES)/lane_within.txt))
	$(call utilization,$(case_lefs),$(UTILIZATION_CASES)/utilization_top.def,$(UTILIZATION_MAX),,$(strip \
		BLOCK_FIGURES=$(UTILIZATION_CASES)/missing.txt)); test $$? -eq 2
	sed 's/ width 34.56 / width 30.24 /' $(UTILIZATION_CASES)/lane_within.txt > $(UTILIZATION_CASES)/lane_narrow.txt
	! cmp -s $(UTILIZATION_CASES)/lane_within.txt $(UTILIZATION_CASES)/lane_narrow.txt
	$(call utilization,$(case_lefs),$(UTILIZATION_CASES)/utilization_top.def,$(UTILIZATION_MAX),,$(strip \
		BLOCK_FIGURES=$(UTILIZATION_CASES)/lane_narrow.txt)); test $$? -eq 2

# clock tree at each corner, in a session of its own (ps)
CLOCK_INSERTION_MAX ?= 300
CLOCK_SKEW_MAX ?= 30
CLOCK_PORT_OFFSET_MAX ?= 30
# the register files' advance at the fast corner, which their hold needs
CLOCK_MACRO_ADVANCE_MIN ?= 29
CLOCK_MACRO_ADVANCE_OPEN = $(call pending_open,clock_register_file_advance)
# how far ahead of a lane's register mean the registers that drive its data, control, reset and gate-force pins may
# be clocked, at each corner. The lane's input hold rests on it (constraints/tess_lane.sdc), and release 3.0's routed
# levels give 9.9 ps at the fast corner and 8.4 ps at the slow one
CLOCK_LAUNCH_ADVANCE_MAX ?= 15
# ring_clk's insertion at each corner (ps). Its tree serves the ring node's 264 registers in a strip about 138 x 8 um
# along the north edge, whose port stands at the strip's west end: a root at the port, one branch level and about 13
# leaves come to 70 to 80 ps at SS (Plan, Clocks at 62%)
CLOCK_RING_INSERTION_SLOW ?= 100
CLOCK_RING_INSERTION_FAST ?= 65
CLOCK_LAUNCH_PORTS := rst gate_force in_valid in_k in_select in_records

# a DEF, in which the lane blocks are abstracts whose registers the session cannot see
clock_tree = LEF_FILES="$(CHECK_TOP_LEF_FILES)" DEF_FILE=$(2) SPEF_FILE=$(3) LIB_FILES="$(4)" CORNER=$(1) \
	SDC_FILE=$(ROOT)/constraints/tess.sdc SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_MASTERS=$(LANE_MODULE) \
	INSERTION_MAX=$(CLOCK_INSERTION_MAX) SKEW_MAX=$(CLOCK_SKEW_MAX) PORT_OFFSET_MAX=$(CLOCK_PORT_OFFSET_MAX) $(5) \
	$(OPENROAD_RUN) $(ROOT)/scripts/clock_tree.tcl

# both levels linked flat from the final netlists, so that the lanes' registers are timed through the top's tree
# and the lane's own. The top's SPEF is read first, then the lanes' under their paths, each port net joined to the
# top's net at the lane pin. The lane's abstract and timing model stay out of the session
LANE_INSTANCE_NAMES := $(foreach index,0 1 2,g_lane[$(index)].u_lane)
CLOCK_LEVELS := $(BUILD)/clock_check
lanes_spef = $(PYTHON) $(ROOT)/scripts/spef_stitch.py --top $(1) --require clk -o $(3) \
	$(foreach instance,$(LANE_INSTANCE_NAMES),'--block=$(instance)=$(2)')
# the joined parasitics of both corners into a folder of the job's own
lanes_spefs = mkdir -p $(1) && rm -f $(1)/lanes_slow.spef $(1)/lanes_fast.spef && \
	$(call lanes_spef,$(CHECK_SPEF_SLOW),$(CHECK_LANE_SPEF_SLOW),$(1)/lanes_slow.spef) && \
	$(call lanes_spef,$(CHECK_SPEF_FAST),$(CHECK_LANE_SPEF_FAST),$(1)/lanes_fast.spef) || exit 2
without_lane_models = $(foreach file,$(1),$(if $(findstring /$(LANE_MODULE)_,$(file)),,$(file)))
clock_levels = LEF_FILES="$(CHECK_LANE_LEF_FILES)" NETLIST_FILES="$(CHECK_NETLIST) $(CHECK_LANE_NETLIST)" TOP=tess \
	LANE_INSTANCES="$(LANE_INSTANCE_NAMES)" SPEF_FILE=$(2) LANE_SPEF=$(3) LIB_FILES="$(call without_lane_models,$(4))" \
	CORNER=$(1) SDC_FILE=$(ROOT)/constraints/tess.sdc SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	INSERTION_MAX=$(CLOCK_INSERTION_MAX) SKEW_MAX=$(CLOCK_SKEW_MAX) PORT_OFFSET_MAX=$(CLOCK_PORT_OFFSET_MAX) \
	LAUNCH_ADVANCE_MAX=$(CLOCK_LAUNCH_ADVANCE_MAX) LANE_LAUNCH_PORTS="$(CLOCK_LAUNCH_PORTS)" $(5) \
	$(OPENROAD_RUN) $(ROOT)/scripts/clock_tree.tcl

# each corner with the joined parasitics in the folder $(1), the rows of the list $(2) (tb/pending unless given) and
# further settings $(3)
clock_slow = $(call clock_levels,slow,$(CHECK_SPEF_SLOW),$(1)/lanes_slow.spef,$(SLOW_LIB_FILES),$(strip \
	INSERTION_OPEN=$(call pending_open,clock_insertion_slow,$(2)) SKEW_OPEN=$(call pending_open,clock_skew_slow,$(2)) \
	CLOCK_OWN_BOUNDS="ring_clk $(CLOCK_RING_INSERTION_SLOW)" $(3)))
clock_fast = $(call clock_levels,fast,$(CHECK_SPEF_FAST),$(1)/lanes_fast.spef,$(FAST_LIB_FILES),$(strip \
	MACRO_ADVANCE_MIN=$(CLOCK_MACRO_ADVANCE_MIN) MACRO_ADVANCE_OPEN=$(call pending_open,clock_register_file_advance,$(2)) \
	INSERTION_OPEN=$(call pending_open,clock_insertion_fast,$(2)) SKEW_OPEN=$(call pending_open,clock_skew_fast,$(2)) \
	CLOCK_OWN_BOUNDS="ring_clk $(CLOCK_RING_INSERTION_FAST)" $(3)))

# both corners run, and the worse exit status stands
clock-check:
	$(call lanes_spefs,$(CLOCK_LEVELS))
	status=0; \
	$(call clock_slow,$(CLOCK_LEVELS)) $(worst); \
	$(call clock_fast,$(CLOCK_LEVELS)) $(worst); \
	exit $$status

# the routed levels against bounds that they meet by far, so that these cases hold while the layout changes
CLOCK_CASE_BOUNDS := INSERTION_MAX=1000 SKEW_MAX=100 LAUNCH_ADVANCE_MAX=100
CLOCK_ROWS := clock_insertion_slow clock_skew_slow clock_insertion_fast clock_skew_fast clock_register_file_advance

# the placed design has ideal clocks and no tree, and a SPEF that does not exist cannot give a result. The routed
# levels pass at each corner against an empty list and fail where the list holds a met figure open, one row at a
# time, with no advance asked of the register files, and fail when ring_clk's own bound is set under its insertion
# (50 ps against about 72 ps at SS). Lane 1's clock pin reached through 5 kohm more of the top's wire
# puts its registers late against the others, which the skew bound must refuse. With the skew left loose, the same
# late lane puts the registers that drive it too far ahead of its mean, and the levels without the lanes' parasitics
# cannot be timed
CLOCK_CASES := $(CHECK_CASES)/clock
CLOCK_LISTED := $(CLOCK_CASES)/listed
clock-check-cases:
	$(call lanes_spefs,$(CLOCK_CASES))
	$(call clock_tree,slow,$(RESULTS)/3_place.def,,$(SLOW_LIB_FILES)); test $$? -eq 1
	$(call clock_tree,fast,$(RESULTS)/3_place.def,$(CHECK_CASES)/missing.spef,$(FAST_LIB_FILES)); test $$? -eq 2
	rm -rf $(CLOCK_LISTED) && mkdir -p $(CLOCK_LISTED)
	$(foreach row,$(CLOCK_ROWS),echo '$(row)  a case: listed while met' > $(CLOCK_LISTED)/$(row);)
	$(call passed_with,$(call clock_slow,$(CLOCK_CASES),/dev/null,$(CLOCK_CASE_BOUNDS)),clock_met_slow,$(strip \
		)^clock tree check (slow): PASS)
	$(call refused_for,$(call clock_slow,$(CLOCK_CASES),/dev/null,$(CLOCK_CASE_BOUNDS) CLOCK_OWN_BOUNDS="ring_clk 50"),$(strip \
		clock_ring_insertion),^FAIL: ring_clk insertion delay reaches .* above its own 50 ps)
	$(call refused_for,$(call clock_slow,$(CLOCK_CASES),$(CLOCK_LISTED)/clock_insertion_slow,$(CLOCK_CASE_BOUNDS)),$(strip \
		clock_listed_insertion_slow),^FAIL: core_clk insertion delay .* (row clock_insertion_slow))
	$(call refused_for,$(call clock_slow,$(CLOCK_CASES),$(CLOCK_LISTED)/clock_skew_slow,$(CLOCK_CASE_BOUNDS)),$(strip \
		clock_listed_skew_slow),^FAIL: core_clk skew among registers .* (row clock_skew_slow))
	$(call passed_with,$(call clock_fast,$(CLOCK_CASES),/dev/null,$(CLOCK_CASE_BOUNDS) MACRO_ADVANCE_MIN=0),$(strip \
		clock_met_fast),^clock tree check (fast): PASS)
	$(call refused_for,$(call clock_fast,$(CLOCK_CASES),$(CLOCK_LISTED)/clock_insertion_fast,$(strip \
		$(CLOCK_CASE_BOUNDS) MACRO_ADVANCE_MIN=0)),clock_listed_insertion_fast,$(strip \
		)^FAIL: core_clk insertion delay .* (row clock_insertion_fast))
	$(call refused_for,$(call clock_fast,$(CLOCK_CASES),$(CLOCK_LISTED)/clock_skew_fast,$(strip \
		$(CLOCK_CASE_BOUNDS) MACRO_ADVANCE_MIN=0)),clock_listed_skew_fast,$(strip \
		)^FAIL: core_clk skew among registers .* (row clock_skew_fast))
	$(call refused_for,$(call clock_fast,$(CLOCK_CASES),$(CLOCK_LISTED)/clock_register_file_advance,$(strip \
		$(CLOCK_CASE_BOUNDS) MACRO_ADVANCE_MIN=0)),clock_listed_advance,$(strip \
		)^FAIL: every register-file pin of core_clk .* (row clock_register_file_advance))
	$(PYTHON) $(ROOT)/tests/cases/clock_late_lane.py --pin '$(word 2,$(LANE_INSTANCE_NAMES)):clk' --ohms 5000 \
		$(CLOCK_CASES)/lanes_slow.spef $(CLOCK_CASES)/lanes_late.spef
	$(call refused_for,$(call clock_levels,slow,$(CHECK_SPEF_SLOW),$(CLOCK_CASES)/lanes_late.spef,$(strip \
		$(SLOW_LIB_FILES))),clock_late_lane,^FAIL: core_clk skew among registers)
	$(call refused_for,$(call clock_levels,slow,$(CHECK_SPEF_SLOW),$(CLOCK_CASES)/lanes_late.spef,$(SLOW_LIB_FILES),$(strip \
		$(CLOCK_CASE_BOUNDS) LAUNCH_ADVANCE_MAX=$(CLOCK_LAUNCH_ADVANCE_MAX))),clock_late_launch,$(strip \
		)^FAIL: register .* ahead of g_lane.1..u_lane .*above $(CLOCK_LAUNCH_ADVANCE_MAX) ps)
	$(call clock_levels,slow,$(CHECK_SPEF_SLOW),$(CHECK_CASES)/missing.spef,$(SLOW_LIB_FILES)); test $$? -eq 2

# cells of each level and of the whole block
cells_of = $(1) $(ROOT)/scripts/check_cells.py --cells $(CELLS_DIR) $(addprefix --macro ,$(MACROS)) $(2)

# a share over the limit that the list $(2) (tb/pending unless given) holds open: the row cells_slvt_share$(1), with
# $(1) empty for the top and _lane or _whole for the others, named to the check where the list has it
slvt_open = $$(grep -qs '^cells_slvt_share$(1) ' $(or $(2),$(PENDING)) && echo --slvt-open cells_slvt_share$(1))

# the top with the lane as a macro, the lane, then the whole block with the lane's cells counted for each of the
# top's instances. Every step runs, and the worst exit status stands
worst = || { code=$$?; test $$code -gt $$status && status=$$code; }
cells_levels = $(call cells_of,$(1),$(4) $(call slvt_open,$(5),$(6)) --macro $(LANE_MODULE) $(2)) $(worst); \
	$(call cells_of,$(1),$(4) $(call slvt_open,$(5)_lane,$(6)) $(3)) $(worst); \
	$(call cells_of,$(1),$(4) $(call slvt_open,$(5)_whole,$(6)) --block $(LANE_MODULE)=$(3) --instances $(LANE_INSTANCES) $(strip \
		$(2))) $(worst)

# synthesized and placed netlists, against SLVT_BEFORE_RECOVERY_MAX where it is set, since the flavour recovery comes
# after placement. A share over that bound is open where the pending list has cells_slvt_share_STAGE[_LEVEL], with
# STAGE synth or placed and LEVEL lane or whole (none for the top)
cells_before_recovery = $(if $(SLVT_BEFORE_RECOVERY_MAX),--max-slvt $(SLVT_BEFORE_RECOVERY_MAX))
cells-check: cells
	status=0; \
	$(call cells_levels,$(PYTHON),$(SYNTH_DIR)/tess.v,$(CHECK_LANE_SYNTH),$(cells_before_recovery),_synth); \
	$(call cells_levels,$(PYTHON),$(RESULTS)/3_place.v,$(CHECK_LANE_PLACED),$(cells_before_recovery),_placed); \
	exit $$status

# final netlists and GDS
gds-cells-check: cells
	status=0; \
	$(call cells_levels,$(PYTHON),$(CHECK_NETLIST),$(CHECK_LANE_NETLIST)); \
	$(call cells_levels,$(KLAYOUT_PYTHON),$(CHECK_GDS),$(CHECK_LANE_GDS)); \
	exit $$status

# a case run whose output must hold the reason it is refused for
CELLS_CASES := $(ROOT)/tests/cases
refused_for = $(1) > $(CHECK_CASES)/$(2).log; status=$$?; cat $(CHECK_CASES)/$(2).log; \
	test $$status -eq 1 && grep -q "$(3)" $(CHECK_CASES)/$(2).log

# the three levels of the top's synthesized netlist and the lane's placed one with its SLVT cells swapped for their
# RVT twins, all within the bound before the flavour recovery, at stage $(1) with the list $(2). The top's placed
# netlist is not read, because make ci runs these cases once synthesis is done
CELLS_LISTED := $(CHECK_CASES)/cells_listed
CELLS_ROWS := _synth _synth_lane _synth_whole _placed _placed_lane _placed_whole
cells_listed = (status=0; $(call cells_levels,$(PYTHON),$(SYNTH_DIR)/tess.v,$(CELLS_LISTED)/lane_placed_rvt.v,$(strip \
	$(cells_before_recovery)),$(1),$(2)); exit $$status)
# stage $(1) with the list that holds the row cells_slvt_share$(2) alone
cells_listed_row = $(call refused_for,$(call cells_listed,$(1),$(CELLS_LISTED)/cells_slvt_share$(2)),cells_listed$(2),$(strip \
	)^FAIL: SLVT share .* (row cells_slvt_share$(2)))

# hand-written netlists: one that passes and two that must fail (exit 1, where 2 means the check could not run).
# At two levels, a top at 20% SLVT with three lanes at 40% passes counted once (26.7%) and fails counted three
# times (32%); at 20% each the whole block passes, and it fails where the top holds other than three lanes. The lane
# at 20% is the one at 40% with an SLVT gate swapped for its RVT twin. Then the levels within the share pass against
# an empty list and fail where the list holds the share of one level and stage open
cells-check-cases: cells
	mkdir -p $(CHECK_CASES)
	sed 's/NAND2x1_ASAP7_75t_SL u_nand/NAND2x1_ASAP7_75t_R u_nand/' $(CELLS_CASES)/cells_levels_lane.v \
		> $(CHECK_CASES)/cells_levels_lane_within.v
	$(call cells_of,$(PYTHON),$(CELLS_CASES)/cells_approved.v)
	$(call cells_of,$(PYTHON),$(CELLS_CASES)/cells_excluded.v); test $$? -eq 1
	$(call cells_of,$(PYTHON),$(CELLS_CASES)/cells_slvt.v); test $$? -eq 1
	$(call cells_of,$(PYTHON),--block $(LANE_MODULE)=$(CHECK_CASES)/cells_levels_lane_within.v --instances 3 \
		$(CELLS_CASES)/cells_levels_top.v)
	$(call refused_for,$(call cells_of,$(PYTHON),--block $(LANE_MODULE)=$(CELLS_CASES)/cells_levels_lane.v \
		--instances 3 $(CELLS_CASES)/cells_levels_top.v),cells_levels_over,^FAIL: SLVT share 32.00%)
	$(call refused_for,$(call cells_of,$(PYTHON),--block $(LANE_MODULE)=$(CHECK_CASES)/cells_levels_lane_within.v \
		--instances 4 $(CELLS_CASES)/cells_levels_top.v),cells_levels_count,^FAIL: .* 3 instances of $(LANE_MODULE))
	$(call cells_of,$(PYTHON),--block $(LANE_MODULE)=$(CHECK_CASES)/missing.v $(CELLS_CASES)/cells_levels_top.v); \
		test $$? -eq 2
	rm -rf $(CELLS_LISTED) && mkdir -p $(CELLS_LISTED)
	sed 's/_ASAP7_75t_SL /_ASAP7_75t_R /g' $(CHECK_LANE_PLACED) > $(CELLS_LISTED)/lane_placed_rvt.v
	grep -q '_ASAP7_75t_SL ' $(CHECK_LANE_PLACED)
	! grep -q '_ASAP7_75t_SL ' $(CELLS_LISTED)/lane_placed_rvt.v
	$(foreach row,$(CELLS_ROWS),echo 'cells_slvt_share$(row)  a case: listed while met' > $(CELLS_LISTED)/cells_slvt_share$(row);)
	$(call passed_with,$(call cells_listed,_synth,/dev/null),cells_listed_none,^SLVT share: 0.00%)
	$(call cells_listed_row,_synth,_synth)
	$(call cells_listed_row,_synth,_synth_lane)
	$(call cells_listed_row,_synth,_synth_whole)
	$(call cells_listed_row,_placed,_placed)
	$(call cells_listed_row,_placed,_placed_lane)
	$(call cells_listed_row,_placed,_placed_whole)

# the three levels of the top that holds the lane at 20% SLVT, with the list $(1)
GDS_LISTED := $(CHECK_CASES)/gds_listed
GDS_ROWS := cells_slvt_share cells_slvt_share_lane cells_slvt_share_whole
gds_listed = (status=0; $(call cells_levels,$(KLAYOUT_PYTHON),$(CHECK_CASES)/levels_merged.gds,$(strip \
	$(CHECK_CASES)/levels_lane_within.gds),,,$(1)); exit $$status)
gds_listed_row = $(call refused_for,$(call gds_listed,$(GDS_LISTED)/cells_slvt_share$(1)),gds_listed$(1),$(strip \
	)^FAIL: SLVT share .* (row cells_slvt_share$(1)))

# layouts written here, one of approved cells, one with an unapproved cell in the top, one with it inside a via
# and one over the SLVT share. At two levels the lane over the share puts the whole block over it only when it is
# counted three times, and a top whose lane cell holds other cells than the lane's own GDS is refused. Then the
# levels within the share pass against an empty list and fail where the list holds the share of one level open
gds-cells-check-cases: cells
	mkdir -p $(CHECK_CASES)
	$(KLAYOUT_PYTHON) $(ROOT)/tests/cases/cells_gds.py $(CHECK_CASES)
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/cells_approved.gds)
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/cells_excluded.gds); test $$? -eq 1
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/cells_hidden.gds); test $$? -eq 1
	$(call cells_of,$(KLAYOUT_PYTHON),--slvt-open cells_slvt_share $(CHECK_CASES)/cells_approved.gds); test $$? -eq 1
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/cells_slvt.gds); test $$? -eq 1
	$(call cells_of,$(KLAYOUT_PYTHON),--slvt-open cells_slvt_share $(CHECK_CASES)/cells_slvt.gds)
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/missing.gds); test $$? -eq 2
	$(call cells_of,$(KLAYOUT_PYTHON),--block $(LANE_MODULE)=$(CHECK_CASES)/levels_lane_within.gds --instances 3 \
		$(CHECK_CASES)/levels_merged.gds)
	$(call refused_for,$(call cells_of,$(KLAYOUT_PYTHON),--block $(LANE_MODULE)=$(CHECK_CASES)/levels_lane_over.gds \
		--instances 3 $(CHECK_CASES)/levels_top.gds),levels_over,^FAIL: SLVT share 30.43%)
	$(call refused_for,$(call cells_of,$(KLAYOUT_PYTHON),--block $(LANE_MODULE)=$(CHECK_CASES)/levels_lane_within.gds \
		--instances 3 $(CHECK_CASES)/levels_merged_other.gds),levels_merged_other,^FAIL: the cell $(LANE_MODULE) .* differs)
	$(call cells_of,$(KLAYOUT_PYTHON),--block $(LANE_MODULE)=$(CHECK_CASES)/missing.gds $(CHECK_CASES)/levels_top.gds); \
		test $$? -eq 2
	rm -rf $(GDS_LISTED) && mkdir -p $(GDS_LISTED)
	$(foreach row,$(GDS_ROWS),echo '$(row)  a case: listed while met' > $(GDS_LISTED)/$(row);)
	$(call passed_with,$(call gds_listed,/dev/null),gds_listed_none,^SLVT share: 20.00%)
	$(call gds_listed_row,)
	$(call gds_listed_row,_lane)
	$(call gds_listed_row,_whole)
