# views of the finished block for the top level, from the flow's final database

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-approved views-tables views-signoff views-update \
	views-check views-check-cases views-check-pins views-check-gds views-check-lane-pins

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_GDS ?= $(RESULTS)/6_final.gds
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SIGNOFF_REPORT ?= $(BUILD)/signoff/tess/report.json
LANE_SIGNOFF_REPORT ?= $(BUILD)/signoff/tess_lane/report.json
# the lane's layout as its own sign-off names it; the top reads the lane's views from LANE_VIEWS
VIEWS_LANE_DEF ?= $(CHECK_LANE_DEF)
VIEWS_LANE_GDS ?= $(CHECK_LANE_GDS)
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

# the sign-off results first, so that views of a layout without a whole sign-off run of each level stop at once
VIEWS_LANE_FILES := tess_lane.v $(VIEWS_CORNERS:%=tess_lane_%.spef) tess_lane_signoff.txt
VIEWS_FILES := signoff.txt tess_lane_signoff.txt tess.gds tess.v tess_physical.v tess_lane.v tess.lef $(VIEWS_MODELS:%=tess_%.lib) \
	$(VIEWS_CORNERS:%=tess_%.spef) $(VIEWS_CORNERS:%=tess_lane_%.spef) $(VIEWS_MODES:%=tess_%.sdc) scan_chains.txt pins.rst scan.rst \
	approved/dont_use.txt

views: $(addprefix $(VIEWS)/,$(VIEWS_FILES))
	$(PYTHON) $(ROOT)/flow/views_record.py manifest $(VIEWS) --root $(ROOT) --run "$(VIEWS_RUN)" --odb $(FINAL_ODB) \
		--lane $(VIEWS_LANE_FILES) --both tess.gds
	cat $(VIEWS)/manifest.txt

views-gds: $(VIEWS)/tess.gds
views-lef: $(VIEWS)/tess.lef
views-lib: $(VIEWS_MODELS:%=$(VIEWS)/tess_%.lib)
views-netlist: $(VIEWS)/tess.v $(VIEWS)/tess_physical.v $(VIEWS)/tess_lane.v
views-spef: $(VIEWS_CORNERS:%=$(VIEWS)/tess_%.spef) $(VIEWS_CORNERS:%=$(VIEWS)/tess_lane_%.spef)
views-sdc: $(VIEWS_MODES:%=$(VIEWS)/tess_%.sdc)
views-approved: $(VIEWS)/approved/dont_use.txt
views-tables: $(VIEWS)/pins.rst $(VIEWS)/scan.rst
views-signoff: $(VIEWS)/signoff.txt $(VIEWS)/tess_lane_signoff.txt

# the GDS with every cell of both levels laid out: the lane's cell holds exactly the lane's own GDS, only the kit's
# register file, which has no layout, stays empty, and no cell is written twice. The kit's cells are held to the
# kit's GDS of each flavour that the layout reads
VIEWS_KIT_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
views_check_gds = $(KLAYOUT_PYTHON) $(ROOT)/scripts/check_views.py gds --gds $(1) --netlist $(VIEWS)/tess_physical.v \
	--lane-gds $(2) --lane-netlist $(VIEWS)/tess_lane.v --kit-gds $(VIEWS_KIT_GDS) \
	--allow-empty '$(call flow_setting,GDS_ALLOW_EMPTY)'

# layout and netlists. The flow merges the lane's GDS into the top's (ADDITIONAL_GDS) and the finish stage writes
# it again with each cell once, so the final GDS is delivered as it was signed off, once the check finds it whole
$(VIEWS)/tess.gds: $(FINAL_GDS) $(LANE_GDS) $(VIEWS)/tess_physical.v $(VIEWS)/tess_lane.v
	mkdir -p $(VIEWS)
	cp $< $@
	$(call views_check_gds,$@,$(LANE_GDS)) || { rm -f $@; exit 1; }

$(VIEWS)/tess.v: $(FINAL_NETLIST)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/tess_lane.v: $(LANE_VIEWS)/tess_lane.v
	mkdir -p $(VIEWS)
	cp $< $@
	grep -q '^module tess_lane ' $@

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

$(VIEWS)/tess_lane_%.spef: $(LANE_VIEWS)/tess_lane_%.spef
	mkdir -p $(VIEWS)
	cp $< $@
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
# each mode's model of the block reads the lane's model of that mode
views_model_libs = $(subst tess_lane_func_,tess_lane_$(1)_,$(views_libs_$(2)))
$(VIEWS)/tess_%.lib: $(FINAL_ODB) $(VIEWS_WORK)/tess_model.sdc
	LIB_FILES="$(call views_model_libs,$(call model_mode,$*),$(call model_corner,$*))" FINAL_ODB=$< SPEF_FILE=$(VIEWS)/tess_$(call model_corner,$*).spef \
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

# verdict and figures of the whole sign-off run of each level on this layout. The lane's must be of the GDS that
# the top merged
$(VIEWS)/signoff.txt: $(FINAL_DEF) $(FINAL_GDS) FORCE
	mkdir -p $(VIEWS)
	rm -f $@
	$(PYTHON) $(ROOT)/flow/views_record.py signoff $(SIGNOFF_REPORT) $@ --root $(ROOT) --build $(BUILD) --level tess \
		--def $(FINAL_DEF) --gds $(FINAL_GDS)

$(VIEWS)/tess_lane_signoff.txt: $(VIEWS_LANE_DEF) $(VIEWS_LANE_GDS) FORCE
	mkdir -p $(VIEWS)
	rm -f $@
	$(PYTHON) $(ROOT)/flow/views_record.py signoff $(LANE_SIGNOFF_REPORT) $@ --root $(ROOT) --build $(BUILD) --level tess_lane \
		--def $(VIEWS_LANE_DEF) --gds $(VIEWS_LANE_GDS) --merged $(LANE_GDS)

.PHONY: FORCE
FORCE:

# the abstract, the timing models and the tables are committed, and sign-off compares them with a fresh build
views-update: $(VIEWS)/tess.lef $(VIEWS_MODELS:%=$(VIEWS)/tess_%.lib) $(VIEWS)/pins.rst $(VIEWS)/scan.rst
	mkdir -p $(ROOT)/views
	cp $^ $(ROOT)/views/

# checks of the views against the final layout, each step in a session of its own
VIEWS_CHECK := $(BUILD)/views_check
# a model's port slack may differ from the block's by this much (ps)
VIEWS_MODEL_TOLERANCE ?= 5

views_check_pins = $(PYTHON) $(ROOT)/scripts/check_views.py pins --lef $(1) --def $(FINAL_DEF) --netlist $(VIEWS)/tess.v

# the lane's model of the session's mode and corner, read in every session in place of any other; a missing one stops
# the step, since the top's netlist does not link without it
VIEWS_LANE_MODELS ?= $(BUILD)/tess_lane/views
views_lane_model = $(VIEWS_LANE_MODELS)/tess_lane_$(1)_$(2).lib
views_check_libs = $(foreach file,$(views_libs_$(2)),$(if $(findstring /tess_lane_,$(file)),,$(file))) $(3)
views_lane_guard = { test -f $(1) || { echo "views check: no model of the lane $(1)"; exit 2; }; }

# constraints $(3) and parasitics $(4) on the final netlist in mode $(1) at corner $(2), logged in $(5), with the lane's
# model $(6), whose pins must be those that the netlist connects on each lane
views_check_netlist = ( mkdir -p $(dir $(5)) && $(call views_lane_guard,$(6)) && VIEWS_CHECK_STEP=netlist \
	LIB_FILES="$(call views_check_libs,$(1),$(2),$(6))" NETLIST_FILE=$(VIEWS)/tess.v SDC_FILE=$(3) SPEF_FILE=$(4) \
	$(LAYOUT_REPORT) $(ROOT)/scripts/check_views.tcl > $(5) 2>&1; \
	status=0; $(PYTHON) $(ROOT)/scripts/check_views.py netlist $(5) || status=$$?; \
	$(PYTHON) $(ROOT)/scripts/check_views.py macro-pins --netlist $(VIEWS)/tess.v --model $(6) --cell tess_lane \
		|| { code=$$?; test $$code -gt $$status && status=$$code; }; \
	exit $$status )

# model $(2) in a wrapper against the routed block, in mode $(1) at corner $(3); work files start with $(4)
views_check_model = mkdir -p $(dir $(4)) && $(call views_lane_guard,$(call views_lane_model,$(1),$(3))) && { \
	VIEWS_CHECK_STEP=block LIB_FILES="$(call views_check_libs,$(1),$(3),$(call views_lane_model,$(1),$(3)))" \
		FINAL_ODB=$(FINAL_ODB) SPEF_FILE=$(VIEWS)/tess_$(3).spef \
		SDC_FILE=$(ROOT)/constraints/tess.sdc SIGNOFF_MODE=$(1) OUT=$(4)_block \
		$(LAYOUT_REPORT) $(ROOT)/scripts/check_views.tcl > $(4)_block.log 2>&1 && \
	$(PYTHON) $(ROOT)/scripts/check_views.py wrapper --netlist $(VIEWS)/tess.v --sdc $(4)_block.sdc \
		--clocks $(4)_block.txt --verilog $(4)_wrapper.v --wrapper-sdc $(4)_wrapper.sdc; } || exit 2; \
	VIEWS_CHECK_STEP=model LIB_FILES="$(call views_check_libs,$(1),$(3),$(call views_lane_model,$(1),$(3)))" \
		MODEL_FILE=$(2) WRAPPER_VERILOG=$(4)_wrapper.v \
		WRAPPER_SDC=$(4)_wrapper.sdc OUT=$(4)_model $(LAYOUT_REPORT) $(ROOT)/scripts/check_views.tcl > $(4)_model.log 2>&1; \
	$(PYTHON) $(ROOT)/scripts/check_views.py slacks --block $(4)_block.slacks --model $(4)_model.slacks \
		--sdc $(4)_block.sdc --netlist $(VIEWS)/tess.v --tolerance $(VIEWS_MODEL_TOLERANCE)

# the lane's netlist $(3) with its parasitics $(2) at corner $(1) and its own constraints of mode func, logged in $(4)
views_check_lane_netlist = ( mkdir -p $(dir $(4)) && VIEWS_CHECK_STEP=netlist VIEWS_CHECK_MODULE=tess_lane SIGNOFF_MODE=func \
	LIB_FILES="$(call lane_libs,$(views_libs_$(1)))" NETLIST_FILE=$(3) SDC_FILE=$(LANE_SDC) SPEF_FILE=$(2) \
	$(LAYOUT_REPORT) $(ROOT)/scripts/check_views.tcl > $(4) 2>&1; \
	$(PYTHON) $(ROOT)/scripts/check_views.py netlist $(4) )

# the lane's netlist against the lane's abstract and final DEF
views_check_lane_pins = $(PYTHON) $(ROOT)/scripts/check_views.py pins --module tess_lane --lef $(LANE_VIEWS)/tess_lane.lef \
	--def $(VIEWS_LANE_DEF) --netlist $(1)

views-check: views-check-pins $(VIEWS_MODELS:%=views-check-netlist-%) $(VIEWS_MODELS:%=views-check-model-%) views-check-gds \
	views-check-lane-pins $(VIEWS_CORNERS:%=views-check-lane-netlist-%)

views-check-pins:
	$(call views_check_pins,$(VIEWS)/tess.lef)

views-check-gds:
	$(call views_check_gds,$(VIEWS)/tess.gds,$(LANE_GDS))

views-check-lane-pins:
	$(call views_check_lane_pins,$(VIEWS)/tess_lane.v)

views-check-lane-netlist-%:
	$(call views_check_lane_netlist,$*,$(VIEWS)/tess_lane_$*.spef,$(VIEWS)/tess_lane.v,$(VIEWS_CHECK)/lane_netlist_$*.log)

views-check-netlist-%:
	$(call views_check_netlist,$(call model_mode,$*),$(call model_corner,$*),$(VIEWS)/tess_$(call model_mode,$*).sdc,$(strip \
		$(VIEWS)/tess_$(call model_corner,$*).spef),$(VIEWS_CHECK)/netlist_$*.log,$(strip \
		$(call views_lane_model,$(call model_mode,$*),$(call model_corner,$*))))

views-check-model-%:
	$(call views_check_model,$(call model_mode,$*),$(VIEWS)/tess_$*.lib,$(call model_corner,$*),$(VIEWS_CHECK)/$*)

# bad copies of the views, each of which the check must refuse (exit 1), and a missing view (exit 2). The lane's model
# without one of its pins leaves a lane pin of the top's netlist unlinked, and without the lane's model the top's
# netlist cannot be linked. A lane cell left as a bare reference, a lane GDS with one shape less than the merged
# one, the lane's cells holding their layout twice, or a cell of both levels renamed into two, fails the GDS check,
# and a missing sign-off report of the lane stops the views
VIEWS_CASES := $(CHECK_CASES)/views

views-check-cases:
	$(KLAYOUT_PYTHON) $(ROOT)/tests/cases/views_cases.py $(VIEWS) $(VIEWS_CASES) $(call views_lane_model,func,SS) $(LANE_GDS)
	$(call views_check_gds,$(VIEWS_CASES)/tess_lane_reference.gds,$(LANE_GDS)); test $$? -eq 1
	$(call views_check_gds,$(VIEWS)/tess.gds,$(VIEWS_CASES)/tess_lane_short.gds); test $$? -eq 1
	$(call refused_for,$(call views_check_gds,$(VIEWS_CASES)/tess_doubled.gds,$(LANE_GDS)),views/gds_doubled,shapes or instances beyond)
	$(call refused_for,$(call views_check_gds,$(VIEWS_CASES)/tess_renamed.gds,$(LANE_GDS)),views/gds_renamed,renamed in the merge)
	$(call views_check_gds,$(VIEWS)/tess.gds,$(VIEWS_CASES)/missing.gds); test $$? -eq 2
	$(call views_check_lane_pins,$(VIEWS_CASES)/tess_lane_renamed.v); test $$? -eq 1
	$(call views_check_lane_netlist,SS,$(VIEWS_CASES)/tess_lane_SS_dropped.spef,$(VIEWS)/tess_lane.v,$(strip \
		$(VIEWS_CASES)/lane_netlist_spef.log)); test $$? -eq 1
	$(PYTHON) $(ROOT)/flow/views_record.py signoff $(VIEWS_CASES)/missing.json $(VIEWS_CASES)/tess_lane_signoff.txt --root $(ROOT) \
		--build $(BUILD) --level tess_lane --def $(VIEWS_LANE_DEF) --gds $(VIEWS_LANE_GDS); test $$? -eq 1
	$(call views_check_pins,$(VIEWS_CASES)/tess_moved_pin.lef); test $$? -eq 1
	$(call views_check_pins,$(VIEWS_CASES)/tess_covered_pin.lef); test $$? -eq 1
	$(call views_check_pins,$(VIEWS_CASES)/missing.lef); test $$? -eq 2
	$(call views_check_netlist,func,SS,$(VIEWS_CASES)/tess_func_renamed.sdc,$(VIEWS)/tess_SS.spef,$(strip \
		$(VIEWS_CASES)/netlist_sdc.log),$(call views_lane_model,func,SS)); test $$? -eq 1
	$(call views_check_netlist,func,SS,$(VIEWS)/tess_func.sdc,$(VIEWS_CASES)/tess_SS_dropped.spef,$(strip \
		$(VIEWS_CASES)/netlist_spef.log),$(call views_lane_model,func,SS)); test $$? -eq 1
	$(call views_check_netlist,func,SS,$(VIEWS)/tess_func.sdc,$(VIEWS)/tess_SS.spef,$(VIEWS_CASES)/netlist_lane.log,$(strip \
		$(VIEWS_CASES)/tess_lane_func_SS_short.lib)); test $$? -eq 1
	$(call views_check_netlist,func,SS,$(VIEWS)/tess_func.sdc,$(VIEWS)/tess_SS.spef,$(VIEWS_CASES)/netlist_nolane.log,$(strip \
		$(VIEWS_CASES)/missing.lib)); test $$? -eq 2
	$(call views_check_model,func,$(VIEWS_CASES)/tess_func_SS_late.lib,SS,$(VIEWS_CASES)/model); test $$? -eq 1
