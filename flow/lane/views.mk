# the lane's views for the top: abstract, timing models of each mode at SS and FF, netlist, parasitics, GDS and chains.
# LANE_VIEWS_STAGE names the database they come from: 6_final once routed, 4_cts for the early abstract, whose
# parasitics are estimated from the placement

LANE_VIEWS_STAGE ?= 6_final
LANE_VIEWS := $(LANE_DIR)/views
LANE_VIEWS_WORK := $(LANE_DIR)/views_work
LANE_VIEWS_ODB = $(LANE_RESULTS)/$(LANE_VIEWS_STAGE).odb
LANE_VIEWS_ROUTED = $(filter 6_final,$(LANE_VIEWS_STAGE))
LANE_VIEWS_CORNERS := SS TT FF
LANE_VIEWS_MODELS := func_SS func_TT func_FF shift_SS shift_FF
lane_views_stamp = make lane-views (flow/lane/views.mk) from $(LANE_VIEWS_STAGE).odb
lane_views_session = $(LAYOUT_REPORT) $(ROOT)/flow/$(1) > $(LANE_VIEWS_WORK)/$(2).log 2>&1 \
	|| { tail -20 $(LANE_VIEWS_WORK)/$(2).log; exit 1; }
LANE_DROP_SPEF_SS = $(if $(LANE_VIEWS_ROUTED),$(LANE_VIEWS)/$(LANE)_SS.spef)
LANE_DROP_SPEF_FF = $(if $(LANE_VIEWS_ROUTED),$(LANE_VIEWS)/$(LANE)_FF.spef)

LANE_VIEWS_FILES = $(LANE).lef $(LANE_VIEWS_MODELS:%=$(LANE)_%.lib) \
	$(if $(LANE_VIEWS_ROUTED),$(LANE).gds $(LANE).v $(LANE_VIEWS_CORNERS:%=$(LANE)_%.spef)) scan_chains.txt

# every view is written afresh from the named stage
lane-views:
	rm -rf $(LANE_VIEWS) $(LANE_VIEWS_WORK)
	mkdir -p $(LANE_VIEWS) $(LANE_VIEWS_WORK)
	$(MAKE) $(addprefix $(LANE_VIEWS)/,$(LANE_VIEWS_FILES)) LANE_VIEWS_STAGE=$(LANE_VIEWS_STAGE)
	ls -l $(LANE_VIEWS)

# the early abstract and models, from the tree before routing
lane-abstract:
	$(MAKE) lane-views LANE_VIEWS_STAGE=4_cts

$(LANE_VIEWS)/$(LANE).lef:
	FINAL_ODB=$(LANE_VIEWS_ODB) VIEWS_LEF=$@ MAX_ROUTING_LAYER=$(call lane_setting,MAX_ROUTING_LAYER) \
		VIEWS_STAMP="$(lane_views_stamp)" $(call lane_views_session,views_lef.tcl,lef)
	tail -1 $(LANE_VIEWS_WORK)/lef.log

$(LANE_VIEWS)/$(LANE)_%.spef:
	LIB_FILES="$(call lane_libs,$(views_libs_$*))" FINAL_ODB=$(LANE_VIEWS_ODB) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(VIEWS_RCX_RULES) \
		CORNER_NAME=$* VIEWS_SPEF=$@ $(call lane_views_session,views_spef.tcl,spef_$*)
	grep -q '^\*D_NET' $@

# a driving cell on the inputs would be folded into the model's arcs, the clock port's into every one of them
$(LANE_VIEWS_WORK)/$(LANE)_model.sdc: $(LANE_SDC)
	sed '/^set_driving_cell /d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 1
	! grep -q 'set_driving_cell' $@

# one corner a session, since with several loaded the fast model takes the slow clock-to-output
$(foreach model,$(LANE_VIEWS_MODELS),$(eval $(LANE_VIEWS)/$(LANE)_$(model).lib: \
	$(if $(LANE_VIEWS_ROUTED),$(LANE_VIEWS)/$(LANE)_$(call model_corner,$(model)).spef)))
$(LANE_VIEWS)/$(LANE)_%.lib: $(LANE_VIEWS_WORK)/$(LANE)_model.sdc
	LIB_FILES="$(call lane_libs,$(views_libs_$(call model_corner,$*)))" FINAL_ODB=$(LANE_VIEWS_ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
		SPEF_FILE=$(LANE_DROP_SPEF_$(call model_corner,$*)) MODEL_SDC=$< SIGNOFF_MODE=$(call model_mode,$*) \
		CORNER_NAME=$(call model_corner,$*) VIEWS_CELL=$(LANE) VIEWS_STAMP="$(lane_views_stamp)" VIEWS_LIB=$@ \
		$(call lane_views_session,views_model.tcl,lib_$*)
	grep -q 'cell *( *"\?$(LANE)"\? *)' $@
	grep -q 'related_pin : "clk"' $@

$(LANE_VIEWS)/$(LANE).gds:
	cp $(LANE_RESULTS)/6_final.gds $@

$(LANE_VIEWS)/$(LANE).v:
	cp $(LANE_RESULTS)/6_final.v $@

$(LANE_VIEWS)/scan_chains.txt:
	cp $(LANE_RESULTS)/scan_chains.txt $@

# the views to the folder that the top reads, with a note of where they came from
LANE_DROP_NOTE ?=
lane-drop:
	mkdir -p $(LANE_DROP)
	cp $(LANE_VIEWS)/* $(LANE_DROP)/
	$(PYTHON) $(ROOT)/flow/lane/drop_note.py --views $(LANE_VIEWS) --root $(ROOT) --clock $(LANE_REPORTS)/clock_slow.rpt \
		--clock $(LANE_REPORTS)/clock_fast.rpt --note "$(LANE_DROP_NOTE)" > $(LANE_DROP)/README.txt
	cat $(LANE_DROP)/README.txt

# each model in a wrapper against the routed block, in its mode at its corner, within VIEWS_MODEL_TOLERANCE (ps)
LANE_VIEWS_CHECK := $(LANE_DIR)/views_check
lane_views_check_model = mkdir -p $(LANE_VIEWS_CHECK) && { \
	VIEWS_CHECK_STEP=block LIB_FILES="$(call lane_libs,$(views_libs_$(3)))" FINAL_ODB=$(LANE_RESULTS)/6_final.odb \
		SPEF_FILE=$(LANE_VIEWS)/$(LANE)_$(3).spef SDC_FILE=$(LANE_SDC) SIGNOFF_MODE=$(1) OUT=$(4)_block \
		$(LAYOUT_REPORT) $(ROOT)/scripts/check_views.tcl > $(4)_block.log 2>&1 && \
	$(PYTHON) $(ROOT)/scripts/check_views.py wrapper --module $(LANE) --netlist $(LANE_VIEWS)/$(LANE).v \
		--sdc $(4)_block.sdc --clocks $(4)_block.txt --verilog $(4)_wrapper.v --wrapper-sdc $(4)_wrapper.sdc; } || exit 2; \
	VIEWS_CHECK_STEP=model VIEWS_CHECK_MODULE=$(LANE) LIB_FILES="$(call lane_libs,$(views_libs_$(3)))" MODEL_FILE=$(2) \
		WRAPPER_VERILOG=$(4)_wrapper.v WRAPPER_SDC=$(4)_wrapper.sdc OUT=$(4)_model \
		$(LAYOUT_REPORT) $(ROOT)/scripts/check_views.tcl > $(4)_model.log 2>&1; \
	$(PYTHON) $(ROOT)/scripts/check_views.py slacks --module $(LANE) --block $(4)_block.slacks --model $(4)_model.slacks \
		--sdc $(4)_block.sdc --netlist $(LANE_VIEWS)/$(LANE).v --tolerance $(VIEWS_MODEL_TOLERANCE)

.PHONY: lane-views-check
lane-views-check: $(LANE_VIEWS_MODELS:%=lane-views-check-%)

lane-views-check-%:
	$(call lane_views_check_model,$(call model_mode,$*),$(LANE_VIEWS)/$(LANE)_$*.lib,$(call model_corner,$*),$(LANE_VIEWS_CHECK)/$*)
