ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/front
RTL := $(ROOT)/rtl
SIM := $(ROOT)/sim
SEED ?= 1

VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 2 --x-assign unique --x-initial unique -I$(RTL) $(RTL)/tess_pkg.sv

# the reset synchronizer's bypass is a kit cell, whose model is in sim/
intake_sources := $(RTL)/tess_reset_sync.sv $(SIM)/AO22x1_ASAP7_75t_L.sv $(RTL)/tess_intake.sv
curve_buffer_sources := $(RTL)/tess_curve_buffer.sv $(RTL)/tess_sram_128x64.sv $(SIM)/fakeregfile_128x64.sv
coefficient_queue_sources := $(RTL)/tess_coefficient_queue.sv $(RTL)/tess_sram_128x64.sv $(SIM)/fakeregfile_128x64.sv
wrappers_sources := $(RTL)/tess_reset_sync.sv $(SIM)/AO22x1_ASAP7_75t_L.sv $(RTL)/tess_sync.sv $(RTL)/tess_clock_gate.sv \
  $(RTL)/tess_sram_128x64.sv $(SIM)/ICGx1_ASAP7_75t_L.sv $(SIM)/fakeregfile_128x64.sv

TESTS := intake curve_buffer coefficient_queue wrappers

.PHONY: all $(TESTS)
all: $(TESTS)

# FAULT=NAME builds with the define FAULT_NAME, which must make the test fail; a fault run goes on
# past the first failed assertion so that every check it trips is in the log
$(TESTS):
	verilator $(VERILATOR_FLAGS) $($@_sources) $(CURDIR)/$@_tb.sv --top-module $@_tb \
	  $(if $(FAULT),+define+FAULT_$(FAULT)) --Mdir $(BUILD)/$@$(if $(FAULT),_$(FAULT)) -o $@_tb
	$(BUILD)/$@$(if $(FAULT),_$(FAULT))/$@_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	  $(if $(FAULT),+verilator+error+limit+20)

# every fault must make its test fail
FAULTS := intake:DATA intake:RELEASE intake:RESET intake:EMPTY \
  curve_buffer:DATA curve_buffer:CREDIT curve_buffer:FULL curve_buffer:PARITY curve_buffer:RELEASE \
  curve_buffer:SECOND curve_buffer:BANK curve_buffer:COLLIDE \
  coefficient_queue:DATA coefficient_queue:COUNT coefficient_queue:POP coefficient_queue:FULL \
  wrappers:COLLIDE

.PHONY: faults
faults:
	@mkdir -p $(BUILD)
	@for pair in $(FAULTS); do \
	  test=$${pair%%:*}; fault=$${pair##*:}; log=$(BUILD)/fault_$${test}_$${fault}.log; \
	  rm -f $(BUILD)/$${test}_$$fault/$${test}_tb; \
	  if $(MAKE) --no-print-directory $$test FAULT=$$fault > $$log 2>&1; then \
	    echo "MISSED $$test $$fault: the test passed"; exit 1; \
	  elif [ ! -x $(BUILD)/$${test}_$$fault/$${test}_tb ]; then \
	    echo "MISSED $$test $$fault: the testbench did not build, log in $$log"; exit 1; \
	  elif ! grep -q -E 'ERROR|Assertion failed' $$log; then \
	    echo "MISSED $$test $$fault: failed without a check message"; exit 1; \
	  else \
	    echo "caught $$test $$fault: $$(grep -m1 -E 'ERROR|Assertion failed' $$log)"; \
	  fi; \
	done
