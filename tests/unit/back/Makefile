ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/back/unit
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM

SCHEDULER_FILES := $(ROOT)/rtl/tess_pkg.sv $(ROOT)/rtl/tess_scheduler.sv $(CURDIR)/tb_scheduler.sv
DRAIN_FILES := $(ROOT)/rtl/tess_pkg.sv $(ROOT)/rtl/tess_drain.sv $(ROOT)/rtl/tess_vertex_buffer.sv \
  $(ROOT)/rtl/tess_sram_128x64.sv $(ROOT)/rtl/tess_clock_gate.sv \
  $(ROOT)/sim/ICGx1_ASAP7_75t_L.sv $(ROOT)/sim/fakeregfile_128x64.sv $(CURDIR)/tb_drain.sv

LANE_COUNTS := 1 2 3 4
READ_LATENCIES := 2 3

# runs are separated by spaces, and the arguments of one run by commas
SCHEDULER_RUNS := +mix=ones +mix=p115 +mix=p1115 +mix=short +mix=random,+curves=1024 \
  +mix=long,+curves=64 +mix=random,+supply=trickle,+curves=1024 \
  +mix=random,+drain=slow,+curves=1024 +mix=ones,+drain=slow,+curves=2048 \
  +mix=short,+supply=trickle,+drain=slow,+curves=2048,+seed=7 \
  +mix=random,+drain=skewed,+curves=1024 +mix=ones,+drain=skewed,+curves=2048,+seed=3
DRAIN_RUNS := +ready=high +ready=high,+write=random +ready=random +ready=random,+write=random,+seed=5 \
  +ready=bursty +ready=bursty,+write=random,+seed=9 +ready=random,+gating=0,+seed=3

.PHONY: all scheduler drain faults clean

all: scheduler drain

scheduler:
	@mkdir -p $(BUILD); failed=0; passed=0; \
	for lanes in $(LANE_COUNTS); do for latency in $(READ_LATENCIES); do \
	  dir=$(BUILD)/scheduler_$${lanes}_$${latency}; \
	  if ! $(VERILATOR) $(VERILATOR_FLAGS) -GLANES=$$lanes -GREAD_LATENCY=$$latency --Mdir $$dir \
	      --top-module tb_scheduler $(SCHEDULER_FILES) -o sim > $$dir.log 2>&1; then \
	    echo "FAIL build LANES=$$lanes READ_LATENCY=$$latency, see $$dir.log"; failed=$$((failed + 1)); continue; fi; \
	  for run in $(SCHEDULER_RUNS); do \
	    if $$dir/sim $$(echo $$run | tr , ' ') > $$dir/run.log 2>&1 && grep -q '^PASS' $$dir/run.log; then \
	      passed=$$((passed + 1)); grep '^scheduler' $$dir/run.log; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL LANES=$$lanes READ_LATENCY=$$latency $$run"; grep -E 'FAIL|Assertion' $$dir/run.log | head -5; fi; \
	  done; done; done; \
	echo "scheduler: $$passed passed, $$failed failed"; test $$failed -eq 0

drain:
	@mkdir -p $(BUILD); failed=0; passed=0; \
	for lanes in $(LANE_COUNTS); do \
	  dir=$(BUILD)/drain_$${lanes}; \
	  if ! $(VERILATOR) $(VERILATOR_FLAGS) -GLANES=$$lanes --Mdir $$dir \
	      --top-module tb_drain $(DRAIN_FILES) -o sim > $$dir.log 2>&1; then \
	    echo "FAIL build LANES=$$lanes, see $$dir.log"; failed=$$((failed + 1)); continue; fi; \
	  for run in $(DRAIN_RUNS); do \
	    if $$dir/sim $$(echo $$run | tr , ' ') > $$dir/run.log 2>&1 && grep -q '^PASS' $$dir/run.log; then \
	      passed=$$((passed + 1)); grep '^drain' $$dir/run.log; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL LANES=$$lanes $$run"; grep -E 'FAIL|Assertion|Error' $$dir/run.log | head -5; fi; \
	  done; done; \
	echo "drain: $$passed passed, $$failed failed"; test $$failed -eq 0

# every fault must make its test fail
faults:
	@ROOT=$(ROOT) BUILD=$(BUILD)/faults VERILATOR="$(VERILATOR) $(VERILATOR_FLAGS)" ./faults.sh

clean:
	rm -rf $(BUILD)
