ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/ring
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/ring

# the reset synchronizer's bypass is a kit cell, whose model is in sim/
SOURCES := $(RTL)/tess_sync.sv $(RTL)/tess_reset_sync.sv $(ROOT)/sim/AO22x1_ASAP7_75t_L.sv $(RTL)/tess_config.sv \
  $(RTL)/tess_ring_node.sv $(HERE)/tb_ring.sv
BINARY := $(BUILD)/obj/Vtb_ring
ITOL := $(BUILD)/itol.txt

TESTS := access burst snapshot ring_reset core_reset transfer_ring_reset both_resets hops latency late_ack itol
SEEDS := 1 2 3 4
itol: SEEDS := 1

.PHONY: all faults $(TESTS)

all: $(TESTS)

$(ITOL): $(ROOT)/model/tess_model.py
	mkdir -p $(BUILD)
	python3 $< itol-vectors > $@.part
	mv $@.part $@

$(BINARY): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module tess_config $(RTL)/tess_sync.sv $(RTL)/tess_config.sv
	verilator --lint-only -Wall --top-module tess_ring_node $(RTL)/tess_sync.sv $(RTL)/tess_ring_node.sv
	verilator --binary --timing --sched-zero-delay -j 2 -Wno-TIMESCALEMOD --top-module tb_ring \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

# every seed draws its own clock phase and start state
$(TESTS): $(BINARY) $(ITOL)
	@for seed in $(SEEDS); do \
	  $(BINARY) +test=$@ +itol=$(ITOL) +limit_us=20000 +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(BUILD)/$@.$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/$@.$$seed.log | sed "s/$$/ (seed $$seed)/"; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS $@" $(BUILD)/$@.$$seed.log; then \
	    grep -m 5 ERROR $(BUILD)/$@.$$seed.log; exit 1; \
	  fi; \
	done

faults: $(ITOL)
	$(HERE)/faults.sh $(ROOT) $(BUILD)/faults "$(FAULT)"
