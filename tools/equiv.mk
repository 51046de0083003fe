# equivalence of the netlists with the RTL
EQUIV = eqcheck
EQUIV_REF = gatesyn ref
EQUIV_SYNTH = gatesyn
EQUIV_THREADS ?= 2
EQUIV_BUDGET ?= 1800

# the checker refuses paths through a symbolic link, and build/ is one
EQUIV_DIR := $(shell readlink -m $(BUILD))/equiv
NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/3_place.v)

EQUIV_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SYNTH_BLOCK_LIBS)
EQUIV_SOURCES := $(ROOT)/rtl/tess_pkg.sv $(filter-out %/tess_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_liberty := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

# job NAME, netlist copy in/NAME.v, expected exit status
define equiv_run
	sed -e "s|@NETLIST@|in/$(1).v|" -e "s|@LIBERTY@|$(equiv_liberty)|" -e "s|@NAME@|$(1)|g" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		$(ROOT)/tools/equiv_job.yaml.in > $(EQUIV_DIR)/$(1).yaml
	rm -f $(EQUIV_DIR)/out/$(1).json
	cd $(EQUIV_DIR) && { $(EQUIV) --config $(1).yaml > out/$(1).log 2>&1; status=$$?; \
		grep -h "Verdict" out/$(1).log; \
		$(PYTHON) $(ROOT)/tools/equiv_report.py verdict --name $(1) --exit $$status --expect $(2) \
			--report out/$(1).json --netlist in/$(1).v; }
endef

.PHONY: equiv-ref equiv-stages equiv-synth equiv-final equiv-cases

# reference: the RTL as word-level cells, macros as boxes, without the scan outputs
equiv-ref:
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	rm -f $(EQUIV_DIR)/in/ref.*
	$(EQUIV_REF) --top tess $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MACROS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_SOURCES) \
		> $(EQUIV_DIR)/out/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/out/ref.log; exit 1; }
	$(PYTHON) $(ROOT)/tools/equiv_report.py findings $(EQUIV_DIR)/in/ref.findings

# the synthesis again with its inner stages as hints; it must give the same netlist byte for byte
equiv-stages: $(CELLS_DIR)/dont_use.txt
	test -f $(SYNTH_DIR)/tess.v
	mkdir -p $(EQUIV_DIR)/out
	rm -rf $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/synth
	$(SYNTH_ENV) $(EQUIV_SYNTH) $(ROOT)/tools/equiv_stages.tcl $(EQUIV_DIR)/synth $(CELLS_DIR) $(EQUIV_DIR)/in/stages $(EQUIV_THREADS) \
		> $(EQUIV_DIR)/out/stages.log 2>&1 || { tail -20 $(EQUIV_DIR)/out/stages.log; exit 1; }
	cmp $(EQUIV_DIR)/synth/tess.v $(SYNTH_DIR)/tess.v || { echo "equiv-stages: the rerun gave another netlist than $(SYNTH_DIR)/tess.v"; exit 1; }

equiv-synth: equiv-ref equiv-stages
	$(PYTHON) $(ROOT)/tools/equiv_netlist.py strip --port scan_out $(SYNTH_DIR)/tess.v $(EQUIV_DIR)/in/synth.v
	$(call equiv_run,synth,0)

equiv-final: equiv-ref equiv-stages
	test -f $(NETLIST)
	$(PYTHON) $(ROOT)/tools/equiv_netlist.py strip --port scan_out --tie tess_lane/scan_in $(NETLIST) $(EQUIV_DIR)/in/final.v
	$(call equiv_run,final,0)

# one gate of the ring's forwarding path changed, which the check must prove different (exit 1)
equiv-cases: equiv-ref equiv-stages
	test -f $(NETLIST)
	$(PYTHON) $(ROOT)/tools/equiv_netlist.py strip --port scan_out --tie tess_lane/scan_in $(NETLIST) $(EQUIV_DIR)/in/cases.v
	$(PYTHON) $(ROOT)/tools/equiv_netlist.py mutate --swap NAND2x1:AND2x2 --swap AND2x2:NAND2x1 --port ring_out_data \
		$(EQUIV_DIR)/in/cases.v $(EQUIV_DIR)/in/bad_gate.v
	rm $(EQUIV_DIR)/in/cases.v
	$(call equiv_run,bad_gate,1)
