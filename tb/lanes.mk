# testbench runs at each lane count, each with TESS_TB_LANES. Without the define the testbench and the design
# take the lane count of the design's default build, so the run at two here repeats the default build's figures
BENCH_LANES ?= 1 2 3 4

.PHONY: bench-lanes $(BENCH_LANES:%=bench-lanes-%)

# each lane count is a target of its own, in a folder of its own, so that make -j and make ci run them side by side
bench-lanes: $(BENCH_LANES:%=bench-lanes-%)

$(BENCH_LANES:%=bench-lanes-%): bench-lanes-%:
	mkdir -p $(BUILD)
	bash $(ROOT)/tb/lanes.sh $(BUILD) $*
