# block-level backlog test: count-1 curves queued behind a stalled east port, and the issue rate once it opens
BACKLOG_LANES ?= 3

.PHONY: backlog

backlog:
	mkdir -p $(BUILD)
	bash $(ROOT)/tests/backlog/run.sh $(BACKLOG_LANES) $(BUILD)/backlog_lanes$(BACKLOG_LANES)
