# testbench runs at each lane count. Without its define the locked testbench takes the design for one lane, so
# its per-lane figures at the default of two come from the run at two here
BENCH_LANES ?= 1 2 3 4

.PHONY: bench-lanes $(BENCH_LANES:%=bench-lanes-%)

# each lane count is a target of its own, in a folder of its own, so that make -j and make ci run them side by side
bench-lanes: $(BENCH_LANES:%=bench-lanes-%)

$(BENCH_LANES:%=bench-lanes-%): bench-lanes-%:
	mkdir -p $(BUILD)
	bash $(ROOT)/tb/lanes.sh $(BUILD) $*
