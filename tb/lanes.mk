# testbench runs at another lane count, three by default as in the plan
LANES ?= 3

.PHONY: bench-lanes

bench-lanes:
	bash $(ROOT)/tb/run.sh --lanes $(LANES) $(BUILD)/bench_lanes$(LANES)
