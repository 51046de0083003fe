# testbench runs at each lane count, each with TESS_TB_LANES. Without the define the testbench and the design
# take the lane count of the design's default build, so the run at two here repeats the default build's figures
BENCH_LANES ?= 1 2 3 4

.PHONY: bench-lanes $(BENCH_LANES:%=bench-lanes-%)

# each lane count is a target of its own, in a folder of its own, so that make -j and make ci run them side by side
bench-lanes: $(BENCH_LANES:%=bench-lanes-%)

$(BENCH_LANES:%=bench-lanes-%): bench-lanes-%:
	mkdir -p $(BUILD)
	bash $(ROOT)/tb/lanes.sh $(BUILD) $*

# the reset tests at many seeds on each lane count's build: the traffic before each reset must outlast the longest
# wait that they draw at every lane count
BENCH_SEEDS ?= 25
.PHONY: bench-seeds $(BENCH_LANES:%=bench-seeds-%)
bench-seeds: $(BENCH_LANES:%=bench-seeds-%)

$(BENCH_LANES:%=bench-seeds-%): bench-seeds-%: bench-lanes-%
	bash $(ROOT)/tb/seeds.sh $(BUILD)/bench_lanes$* $* $(BENCH_SEEDS) > $(BUILD)/bench_seeds$*.txt 2>&1; \
		status=$$?; tail -n 1 $(BUILD)/bench_seeds$*.txt; grep '^FAIL' $(BUILD)/bench_seeds$*.txt; exit $$status
