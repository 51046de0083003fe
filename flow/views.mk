# views of the finished block for the top level, from the flow's final database

.PHONY: views views-gds views-lef views-lib-slow views-lib-fast views-netlist views-spef views-sdc

VIEWS := $(BUILD)/views
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SDC ?= $(RESULTS)/6_final.sdc
FINAL_GDS ?= $(RESULTS)/6_final.gds
FINAL_NETLIST ?= $(RESULTS)/6_final.v

# rcx on the routed database, or estimate from the placement where there is no routing yet
VIEWS_EXTRACTION ?= rcx
VIEWS_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

views_libs_slow = $(SLOW_LIB_FILES)
views_libs_fast = $(FAST_LIB_FILES)

views: views-gds views-lef views-lib-slow views-lib-fast views-netlist views-spef views-sdc

views-gds: $(VIEWS)/tess.gds
views-lef: $(VIEWS)/tess.lef
views-lib-slow: $(VIEWS)/tess_slow.lib
views-lib-fast: $(VIEWS)/tess_fast.lib
views-netlist: $(VIEWS)/tess.v
views-spef: $(VIEWS)/tess_slow.spef $(VIEWS)/tess_fast.spef
views-sdc: $(VIEWS)/tess.sdc

$(VIEWS)/tess.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/tess.v: $(FINAL_NETLIST)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/tess.sdc: $(FINAL_SDC)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/tess.lef: $(FINAL_ODB)
	mkdir -p $(VIEWS)
	printf '%s\n' 'read_db $(FINAL_ODB)' 'write_abstract_lef -bloat_occupied_layers $@' > $(VIEWS)/lef.tcl
	$(LAYOUT_REPORT) $(VIEWS)/lef.tcl > $(VIEWS)/lef.log 2>&1 || { tail -20 $(VIEWS)/lef.log; exit 1; }
	grep -q '^MACRO tess$$' $@

# the kit's extraction rules hold one model, so both corners take model 0 and their files carry the same parasitics
$(VIEWS)/tess_%.spef: $(FINAL_ODB)
	mkdir -p $(VIEWS)
	printf '%s\n' $(foreach lib,$(views_libs_$*),'read_liberty $(lib)') 'read_db $(FINAL_ODB)' \
		$(if $(filter rcx,$(VIEWS_EXTRACTION)),\
			'define_process_corner -ext_model_index 0 $*' \
			'extract_parasitics -ext_model_file $(VIEWS_RCX_RULES)' \
			'write_spef $@',\
			'source $(PLATFORM_DIR)/setRC.tcl' \
			'estimate_parasitics -placement -spef_file $@') > $(VIEWS)/spef_$*.tcl
	$(LAYOUT_REPORT) $(VIEWS)/spef_$*.tcl > $(VIEWS)/spef_$*.log 2>&1 || { tail -20 $(VIEWS)/spef_$*.log; exit 1; }
	grep -q '^\*D_NET' $@

# a driving cell on the inputs would be folded into the model's input arcs, and the top level gives its own
$(VIEWS)/tess_model.sdc: $(FINAL_SDC)
	mkdir -p $(VIEWS)
	sed '/^set_driving_cell /d' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS)/tess_%.lib: $(VIEWS)/tess_%.spef $(VIEWS)/tess_model.sdc $(FINAL_ODB)
	printf '%s\n' $(foreach lib,$(views_libs_$*),'read_liberty $(lib)') 'read_db $(FINAL_ODB)' \
		'read_sdc $(VIEWS)/tess_model.sdc' 'read_spef $(VIEWS)/tess_$*.spef' \
		'write_timing_model -library_name tess_$* -cell_name tess $@' > $(VIEWS)/lib_$*.tcl
	$(LAYOUT_REPORT) $(VIEWS)/lib_$*.tcl > $(VIEWS)/lib_$*.log 2>&1 || { tail -20 $(VIEWS)/lib_$*.log; exit 1; }
	grep -q 'cell *( *"\?tess"\? *)' $@
	grep -q 'related_pin : "core_clk"' $@
