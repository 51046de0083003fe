ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/counter
RTL := $(ROOT)/rtl
SIM := $(ROOT)/sim
MODEL := python3 $(ROOT)/model/tess_model.py
SEED ?= 1
CURVES ?= 20000
GAPS ?= 30

VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 2 -I$(RTL) $(RTL)/tess_pkg.sv

gate_sources := $(RTL)/tess_clock_gate.sv $(SIM)/ICGx1_ASAP7_75t_L.sv
segment_counter_sources := $(gate_sources) $(RTL)/tess_float_ceil.sv $(RTL)/tess_segment_root_table.sv \
  $(RTL)/tess_segment_reciprocal_table.sv $(RTL)/tess_segment_root.sv $(RTL)/tess_segment_counter.sv

coefficient_unit_sources := $(gate_sources) $(RTL)/tess_coefficient_unit.sv

TESTS := segment_counter coefficient_unit

.PHONY: all $(TESTS)
all: $(TESTS)

$(BUILD)/vectors/count_$(CURVES)_$(SEED).txt:
	mkdir -p $(dir $@)
	$(MODEL) count-vectors $(CURVES) $(SEED) > $@

# FAULT=vector changes the count of one vector, and FAULT=gate holds the gate open when idle;
# either must make the test fail
segment_counter: $(BUILD)/vectors/count_$(CURVES)_$(SEED).txt
	verilator $(VERILATOR_FLAGS) $($@_sources) $(CURDIR)/$@_tb.sv --top-module $@_tb \
	  --Mdir $(BUILD)/$@ -o $@_tb
	$(if $(filter vector,$(FAULT)),awk 'NR == 7 { $$5 = ($$5 == "001") ? "002" : "001" } { print }' $< > $(BUILD)/vectors/broken.txt)
	$(BUILD)/$@/$@_tb +verilator+seed+$(SEED) +gaps=$(GAPS) $(if $(filter gate,$(FAULT)),+hold_gate) \
	  +vectors=$(if $(filter vector,$(FAULT)),$(BUILD)/vectors/broken.txt,$<) | tee $(BUILD)/$@.log
	grep -q '^PASS' $(BUILD)/$@.log

$(BUILD)/vectors/entry_$(CURVES)_$(SEED).txt:
	mkdir -p $(dir $@)
	$(MODEL) entry-vectors $(CURVES) $(SEED) > $@

# FAULT=vector changes one digit of one expected entry, FAULT=gate holds the gate open when idle,
# and FAULT=lead sends each record a cycle early; each must make the test fail
coefficient_unit: $(BUILD)/vectors/entry_$(CURVES)_$(SEED).txt
	verilator $(VERILATOR_FLAGS) $($@_sources) $(CURDIR)/$@_tb.sv --top-module $@_tb \
	  --Mdir $(BUILD)/$@ -o $@_tb
	$(if $(filter vector,$(FAULT)),awk 'NR == 7 { $$3 = substr($$3, 1, 50) (substr($$3, 51, 1) == "0" ? "1" : "0") substr($$3, 52) } { print }' $< > $(BUILD)/vectors/broken_entry.txt)
	$(BUILD)/$@/$@_tb +verilator+seed+$(SEED) +gaps=$(GAPS) $(if $(filter gate,$(FAULT)),+hold_gate) \
	  $(if $(filter lead,$(FAULT)),+early_record) \
	  +vectors=$(if $(filter vector,$(FAULT)),$(BUILD)/vectors/broken_entry.txt,$<) | tee $(BUILD)/$@.log
	grep -q '^PASS' $(BUILD)/$@.log
