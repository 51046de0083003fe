# layout checks on the flow's results, each with a case target that runs it on inputs it must refuse

.PHONY: utilization-check utilization-check-cases clock-check clock-check-cases gds-cells-check gds-cells-check-cases

CHECK_DEF ?= $(RESULTS)/6_final.def
CHECK_SPEF ?= $(RESULTS)/6_final.spef
CHECK_SPEF_SLOW ?= $(CHECK_SPEF)
CHECK_SPEF_FAST ?= $(CHECK_SPEF)
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_GDS ?= $(RESULTS)/6_final.gds
CHECK_CASES := $(BUILD)/check_cases

# utilization, percent of the core. The plan gives 62% at floorplan and no bound after it, so the flow's upper limit
# of 75% stands until it does
UTILIZATION_PLANNED ?= 62
UTILIZATION_MAX ?= 75

utilization = LEF_FILES="$(LEF_FILES)" DEF_FILE=$(1) UTILIZATION_MAX=$(2) FREE_UTILIZATION_MAX=$(3) \
	UTILIZATION_PLANNED=$(UTILIZATION_PLANNED) $(OPENROAD_RUN) $(ROOT)/scripts/check_utilization.tcl

utilization-check:
	$(call utilization,$(CHECK_DEF),$(UTILIZATION_MAX),$(FREE_UTILIZATION_MAX))

# a small layout at 84% of its core and 83% of its free area, refused on each bound, and layouts that cannot be read
utilization-check-cases:
	$(call utilization,$(ROOT)/tests/cases/utilization_over.def,$(UTILIZATION_MAX),); test $$? -eq 1
	$(call utilization,$(ROOT)/tests/cases/utilization_over.def,90,80); test $$? -eq 1
	$(call utilization,$(ROOT)/tests/cases/utilization_unparsed.def,$(UTILIZATION_MAX),); test $$? -eq 2
	$(call utilization,$(CHECK_CASES)/missing.def,$(UTILIZATION_MAX),); test $$? -eq 2

# clock tree at each corner, in a session of its own (ps)
CLOCK_INSERTION_MAX ?= 300
CLOCK_SKEW_MAX ?= 30
CLOCK_PORT_OFFSET_MAX ?= 30
# the register files' advance at the fast corner, which their hold needs
CLOCK_MACRO_ADVANCE_MIN ?= 29
CLOCK_MACRO_ADVANCE_OPEN := $(if $(shell grep -s '^clock_register_file_advance ' $(PENDING)),1,0)

clock_tree = LEF_FILES="$(LEF_FILES)" DEF_FILE=$(2) SPEF_FILE=$(3) LIB_FILES="$(4)" CORNER=$(1) \
	SDC_FILE=$(ROOT)/constraints/tess.sdc SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	INSERTION_MAX=$(CLOCK_INSERTION_MAX) SKEW_MAX=$(CLOCK_SKEW_MAX) PORT_OFFSET_MAX=$(CLOCK_PORT_OFFSET_MAX) BLOCK_MASTERS=tess_lane $(5) \
	$(OPENROAD_RUN) $(ROOT)/scripts/clock_tree.tcl

# both corners run, and the worse exit status stands
clock-check:
	status=0; \
	$(call clock_tree,slow,$(CHECK_DEF),$(CHECK_SPEF_SLOW),$(SLOW_LIB_FILES)) || status=$$?; \
	$(call clock_tree,fast,$(CHECK_DEF),$(CHECK_SPEF_FAST),$(FAST_LIB_FILES),MACRO_ADVANCE_MIN=$(CLOCK_MACRO_ADVANCE_MIN) \
		MACRO_ADVANCE_OPEN=$(CLOCK_MACRO_ADVANCE_OPEN)) || { code=$$?; test $$code -gt $$status && status=$$code; }; \
	exit $$status

# the placed design has ideal clocks and no tree, and a SPEF that does not exist cannot give a result
clock-check-cases:
	$(call clock_tree,slow,$(RESULTS)/3_place.def,,$(SLOW_LIB_FILES)); test $$? -eq 1
	$(call clock_tree,fast,$(RESULTS)/3_place.def,$(CHECK_CASES)/missing.spef,$(FAST_LIB_FILES)); test $$? -eq 2
	$(call clock_tree,fast,$(CHECK_DEF),$(CHECK_SPEF_FAST),$(FAST_LIB_FILES),MACRO_ADVANCE_MIN=0 MACRO_ADVANCE_OPEN=1); \
		test $$? -eq 1

# cells of the final netlist and of the GDS
cells_of = $(1) $(ROOT)/scripts/check_cells.py --cells $(CELLS_DIR) $(addprefix --macro ,$(MACROS)) $(2)

CELLS_SLVT_OPEN := $(if $(shell grep -s '^cells_slvt_share ' $(PENDING)),--slvt-open)

gds-cells-check: cells
	status=0; \
	$(call cells_of,$(PYTHON),$(CELLS_SLVT_OPEN) $(CHECK_NETLIST)) || status=$$?; \
	$(call cells_of,$(KLAYOUT_PYTHON),$(CELLS_SLVT_OPEN) $(CHECK_GDS)) || { code=$$?; test $$code -gt $$status && status=$$code; }; \
	exit $$status

# layouts written here, one of approved cells, one with an unapproved cell in the top, one with it inside a via
# and one over the SLVT share
gds-cells-check-cases: cells
	mkdir -p $(CHECK_CASES)
	$(KLAYOUT_PYTHON) $(ROOT)/tests/cases/cells_gds.py $(CHECK_CASES)
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/cells_approved.gds)
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/cells_excluded.gds); test $$? -eq 1
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/cells_hidden.gds); test $$? -eq 1
	$(call cells_of,$(KLAYOUT_PYTHON),--slvt-open $(CHECK_CASES)/cells_approved.gds); test $$? -eq 1
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/cells_slvt.gds); test $$? -eq 1
	$(call cells_of,$(KLAYOUT_PYTHON),--slvt-open $(CHECK_CASES)/cells_slvt.gds)
	$(call cells_of,$(KLAYOUT_PYTHON),$(CHECK_CASES)/missing.gds); test $$? -eq 2
