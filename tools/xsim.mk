# four-state simulation of a netlist from an unknown start
XSIM = poppy sim
XSIM_THREADS ?= 2
XSIM_FLAGS = -nospecify --threads $(XSIM_THREADS) --build-threads $(XSIM_THREADS) --seed 1 --top tess_xsim_tb
XSIM_DIR = $(BUILD)/xsim
NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/3_place.v)
# final netlists of hardened blocks, simulated inside the top's
XSIM_BLOCK_NETLISTS ?=

# netlist, simulation log, expected exit status
define xsim_run
	printf '%s\n' $(ROOT)/tests/xsim/tess_xsim_tb.sv $(1) $(XSIM_BLOCK_NETLISTS) $(ROOT)/sim/fakeregfile_128x64.sv \
		-f $(XSIM_DIR)/cells/cells.f > $(XSIM_DIR)/$(2).f
	cd $(XSIM_DIR) && { /usr/bin/time -f "xsim: %e s, %M KB" $(XSIM) $(XSIM_FLAGS) -f $(XSIM_DIR)/$(2).f \
		> $(XSIM_DIR)/$(2).log 2>&1; status=$$?; grep -h "^xsim\|XSIM FAIL" $(XSIM_DIR)/$(2).log; \
		echo "exit $$status"; test $$status -eq $(3); }
endef

.PHONY: xsim-models xsim xsim-cases

# the kit models RVT cells only; the netlist's LVT and SLVT cells get renamed copies
xsim-models:
	mkdir -p $(XSIM_DIR)
	$(PYTHON) $(ROOT)/tests/xsim/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(XSIM_DIR)/cells

xsim: xsim-models
	test -f $(NETLIST)
	$(call xsim_run,$(NETLIST),netlist,0)
	grep -q "^xsim: [0-9]* checks passed, 0 failed" $(XSIM_DIR)/netlist.log

# the core reset cut at the synchronizer's first flop, so that the core's control outputs stay unknown
xsim-cases: xsim-models
	test -f $(NETLIST)
	$(PYTHON) $(ROOT)/tests/xsim/cut_pin.py --instance u_reset_sync.sync_first --pin D $(NETLIST) $(XSIM_DIR)/reset_cut.v
	$(call xsim_run,$(XSIM_DIR)/reset_cut.v,reset_cut,1)
	grep -q "XSIM FAIL.*cin_ready is x" $(XSIM_DIR)/reset_cut.log
