SCAN_CHAINS = $(RESULTS)/scan_chains.txt
SCAN_DEF = $(RESULTS)/6_final.def
SCAN_NETLIST = $(RESULTS)/6_final.v
SCAN_WORK = $(BUILD)/scan_test
# SCAN_SIM_FLAGS=--full simulates every cell, not only those on the scan path (about four times as long)
SCAN_SIM_FLAGS =
SCAN_SIM = $(PYTHON) $(ROOT)/tests/scan/run_scan.py --platform $(PLATFORM_DIR) --netlist $(SCAN_NETLIST) \
	--block tess_lane=$(LANE_VIEWS)/tess_lane.v:$(LANE_CHAINS) $(SCAN_SIM_FLAGS)
SCAN_MUTATE = $(PYTHON) $(ROOT)/tests/scan/mutate_chains.py
# the hand-written designs hold a small block with a scan chain of its own
SCAN_CASE_LEFS = $(filter-out $(LANE_LEF),$(LEF_FILES)) $(ROOT)/tests/cases/scan_block.lef

.PHONY: scan-check scan-check-cases scan-sim scan-sim-cases

scan-check:
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
		$(OPENROAD_RUN) $(ROOT)/scripts/check_scan.tcl

# hand-written designs, one that passes and one that breaks each rule (with the scan_en limit lowered to their size),
# then the placed design against its chain file with two flops swapped
scan-check-cases:
	mkdir -p $(SCAN_WORK)
	LEF_FILES="$(SCAN_CASE_LEFS)" DEF_FILE=$(ROOT)/tests/cases/scan_good.def SCAN_CHAINS=$(ROOT)/tests/cases/scan_good_chains.txt \
		SCAN_FANOUT=8 $(OPENROAD_RUN) $(ROOT)/scripts/check_scan.tcl
	LEF_FILES="$(SCAN_CASE_LEFS)" DEF_FILE=$(ROOT)/tests/cases/scan_bad.def SCAN_CHAINS=$(ROOT)/tests/cases/scan_bad_chains.txt \
		SCAN_FANOUT=8 $(OPENROAD_RUN) $(ROOT)/scripts/check_scan.tcl > $(SCAN_WORK)/check_bad.log 2>&1; \
		status=$$?; cat $(SCAN_WORK)/check_bad.log; test $$status -eq 1
	while read -r message; do \
		grep -qF "$$message" $(SCAN_WORK)/check_bad.log || { echo "scan check missed: $$message"; exit 1; }; \
	done < $(ROOT)/tests/cases/scan_bad_expected.txt
	$(SCAN_MUTATE) swap $(SCAN_CHAINS) $(SCAN_WORK)/chains_swap.txt
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$(SCAN_DEF) SCAN_CHAINS=$(SCAN_WORK)/chains_swap.txt \
		$(OPENROAD_RUN) $(ROOT)/scripts/check_scan.tcl; test $$? -eq 1

scan-sim:
	$(SCAN_SIM) --chains $(SCAN_CHAINS) --work $(SCAN_WORK)/sim

# chain files with two flops swapped, with a flop moved to another chain and with two chains' lane segments traded,
# which the shift must refuse
scan-sim-cases:
	mkdir -p $(SCAN_WORK)
	$(SCAN_MUTATE) swap $(SCAN_CHAINS) $(SCAN_WORK)/chains_swap.txt
	$(SCAN_SIM) --chains $(SCAN_WORK)/chains_swap.txt --work $(SCAN_WORK)/sim_swap; test $$? -eq 1
	$(SCAN_MUTATE) move $(SCAN_CHAINS) $(SCAN_WORK)/chains_move.txt
	$(SCAN_SIM) --chains $(SCAN_WORK)/chains_move.txt --work $(SCAN_WORK)/sim_move; test $$? -eq 1
	$(SCAN_MUTATE) block $(SCAN_CHAINS) $(SCAN_WORK)/chains_block.txt
	$(SCAN_SIM) --chains $(SCAN_WORK)/chains_block.txt --work $(SCAN_WORK)/sim_block; test $$? -eq 1
