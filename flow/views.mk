# views of the finished block for the top level, from the flow's final database

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-approved views-tables views-signoff views-update

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_GDS ?= $(RESULTS)/6_final.gds
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SIGNOFF_REPORT ?= $(BUILD)/signoff/tess/report.json
VIEWS_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# the layout's run as the run table names it, which the manifest records
VIEWS_RUN ?=

# sign-off's corners, and the models of each mode
TYPICAL_LIB_FILES := $(call corner_libs,TT)
views_libs_SS = $(SLOW_LIB_FILES)
views_libs_TT = $(TYPICAL_LIB_FILES)
views_libs_FF = $(FAST_LIB_FILES)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_MODELS := func_SS func_TT func_FF shift_SS shift_FF
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))

# one session for each view, its log kept beside the others
views_session = $(LAYOUT_REPORT) $(ROOT)/flow/$(1) > $(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }

VIEWS_FILES := tess.gds tess.v tess_physical.v tess.lef $(VIEWS_MODELS:%=tess_%.lib) $(VIEWS_CORNERS:%=tess_%.spef) \
	$(VIEWS_MODES:%=tess_%.sdc) scan_chains.txt pins.rst scan.rst signoff.txt approved/dont_use.txt

views: $(addprefix $(VIEWS)/,$(VIEWS_FILES))
	$(PYTHON) $(ROOT)/flow/views_record.py manifest $(VIEWS) --root $(ROOT) --run "$(VIEWS_RUN)" --odb $(FINAL_ODB)
	cat $(VIEWS)/manifest.txt

views-gds: $(VIEWS)/tess.gds
views-lef: $(VIEWS)/tess.lef
views-lib: $(VIEWS_MODELS:%=$(VIEWS)/tess_%.lib)
views-netlist: $(VIEWS)/tess.v $(VIEWS)/tess_physical.v
views-spef: $(VIEWS_CORNERS:%=$(VIEWS)/tess_%.spef)
views-sdc: $(VIEWS_MODES:%=$(VIEWS)/tess_%.sdc)
views-approved: $(VIEWS)/approved/dont_use.txt
views-tables: $(VIEWS)/pins.rst $(VIEWS)/scan.rst
views-signoff: $(VIEWS)/signoff.txt

# layout and netlists
$(VIEWS)/tess.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/tess.v: $(FINAL_NETLIST)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/tess_physical.v: $(FINAL_ODB)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	FINAL_ODB=$< VIEWS_NETLIST=$@ $(call views_session,views_netlist.tcl,netlist)
	grep -q '^module tess' $@

$(VIEWS)/tess.lef: $(FINAL_ODB) $(ROOT)/flow/views_lef.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	FINAL_ODB=$< VIEWS_LEF=$@ MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
		$(call views_session,views_lef.tcl,lef)
	tail -1 $(VIEWS_WORK)/lef.log

# parasitics of each corner
$(VIEWS)/tess_%.spef: $(FINAL_ODB)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	LIB_FILES="$(views_libs_$*)" FINAL_ODB=$< PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(VIEWS_RCX_RULES) CORNER_NAME=$* \
		VIEWS_SPEF=$@ $(call views_session,views_spef.tcl,spef_$*)
	grep -q '^\*D_NET' $@

# constraints of each mode as the timer reads them, for every corner
$(VIEWS)/tess_%.sdc: $(ROOT)/constraints/tess.sdc $(VIEWS_CORNERS:%=$(VIEWS)/tess_%.spef)
	CORNER_NAMES="$(VIEWS_CORNERS)" $(foreach corner,$(VIEWS_CORNERS),LIB_FILES_$(corner)="$(views_libs_$(corner))" \
		SPEF_FILE_$(corner)=$(VIEWS)/tess_$(corner).spef) FINAL_ODB=$(FINAL_ODB) SDC_FILE=$< SIGNOFF_MODE=$* \
		VIEWS_SDC=$@ $(call views_session,views_sdc.tcl,sdc_$*)
	grep -q '^create_clock' $@
	! grep -q 'set_driving_cell -library' $@

# scan chains as stitched, which the tester's patterns need
$(VIEWS)/scan_chains.txt: $(RESULTS)/scan_chains.txt
	mkdir -p $(VIEWS)
	cp $< $@

# pin and scan tables of the integration notes
$(VIEWS)/pins.rst: $(FINAL_DEF) $(VIEWS_MODES:%=$(VIEWS)/tess_%.sdc) $(ROOT)/flow/views_tables.py
	$(PYTHON) $(ROOT)/flow/views_tables.py pins $(FINAL_DEF) $(VIEWS_MODES:%=$(VIEWS)/tess_%.sdc) $@

$(VIEWS)/scan.rst: $(RESULTS)/scan_chains.txt $(ROOT)/flow/views_tables.py
	mkdir -p $(VIEWS)
	$(PYTHON) $(ROOT)/flow/views_tables.py scan $< $@

# a driving cell on the inputs would be folded into the model's arcs, the clock port's into every one of them
$(VIEWS_WORK)/tess_model.sdc: $(ROOT)/constraints/tess.sdc
	mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell /d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 1
	! grep -q 'set_driving_cell' $@

# a timing model for each mode and corner, each in a session of its own
$(foreach model,$(VIEWS_MODELS),$(eval $(VIEWS)/tess_$(model).lib: $(VIEWS)/tess_$(call model_corner,$(model)).spef))
$(VIEWS)/tess_%.lib: $(FINAL_ODB) $(VIEWS_WORK)/tess_model.sdc
	LIB_FILES="$(views_libs_$(call model_corner,$*))" FINAL_ODB=$< SPEF_FILE=$(VIEWS)/tess_$(call model_corner,$*).spef \
		MODEL_SDC=$(VIEWS_WORK)/tess_model.sdc SIGNOFF_MODE=$(call model_mode,$*) CORNER_NAME=$(call model_corner,$*) \
		VIEWS_LIB=$@ $(call views_session,views_model.tcl,lib_$*)
	grep -q 'cell *( *"\?tess"\? *)' $@
	grep -q 'related_pin : "core_clk"' $@

# the approved list as the top level derives it from the installed kit, which must give the block's own list
$(VIEWS)/approved/dont_use.txt: $(ROOT)/scripts/approved_cells.tcl $(CELLS_DIR)/dont_use.txt
	rm -rf $(VIEWS)/approved
	mkdir -p $(VIEWS)/approved $(VIEWS_WORK)
	cp $< $(VIEWS)/approved/
	cd $(VIEWS)/approved && tclsh approved_cells.tcl $(PLATFORM_DIR) . > $(VIEWS_WORK)/approved.log
	for file in $$(cd $(CELLS_DIR) && ls); do \
		cmp -s $(CELLS_DIR)/$$file $(VIEWS)/approved/$$file || { echo "$$file: the installed kit gives another list than the block's"; exit 1; }; \
	done
	printf '%s\n' 'tclsh approved_cells.tcl $$FLOW_HOME/platforms/asap7 .' > $(VIEWS)/approved/command.txt

# verdict and figures of the whole sign-off run on this layout
$(VIEWS)/signoff.txt: $(FINAL_DEF) $(FINAL_GDS) FORCE
	mkdir -p $(VIEWS)
	$(PYTHON) $(ROOT)/flow/views_record.py signoff $(SIGNOFF_REPORT) $@ --root $(ROOT) --def $(FINAL_DEF) --gds $(FINAL_GDS)

.PHONY: FORCE
FORCE:

# the abstract, the timing models and the tables are committed, and sign-off compares them with a fresh build
views-update: $(VIEWS)/tess.lef $(VIEWS_MODELS:%=$(VIEWS)/tess_%.lib) $(VIEWS)/pins.rst $(VIEWS)/scan.rst
	mkdir -p $(ROOT)/views
	cp $^ $(ROOT)/views/
