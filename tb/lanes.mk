# testbench runs at the lane counts other than the design's default of two
BENCH_LANES ?= 1 3 4

.PHONY: bench-lanes

bench-lanes:
	mkdir -p $(BUILD)
	bash $(ROOT)/tb/lanes.sh $(BUILD) $(BENCH_LANES)
