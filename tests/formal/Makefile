# Proof that a lane's outputs do not depend on its gate force: two lanes on the same inputs, each
# with a gate force of its own, agree on out_valid in every cycle and on out_vertex whenever
# out_valid is high. See README.rst.
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/formal
HERE := $(CURDIR)
# each proof runs two solver processes (base case and induction)
JOBS ?= 2
SECONDS_PER_PART ?= 1800
# part 3 (stage 1) is the conjunction of parts 18 and 19, and part 19 follows from part 20 (README.rst)
PARTS ?= 0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 20

.PHONY: all faults
all:
	@mkdir -p $(BUILD)
	@bash $(HERE)/prove.sh $(BUILD)/lane $(ROOT)/rtl/tess_lane.sv $(JOBS) $(SECONDS_PER_PART) $(PARTS)

# each fault is one edit of a copy of the lane in the build folder, which must make the named part fail
FAULTS := ENABLE:0 STEP:1
ENABLE_FROM := .enable      (in_valid | (|valid) | gate_force),
ENABLE_TO := .enable      (in_valid | gate_force),
STEP_FROM := end else if (valid[1]) begin
STEP_TO := end else begin

faults:
	@mkdir -p $(BUILD)
	@status=0; for pair in $(FAULTS); do \
	  fault=$${pair%%:*}; part=$${pair##*:}; folder=$(BUILD)/fault_$$fault; mkdir -p $$folder; \
	  case $$fault in \
	    ENABLE) from='$(ENABLE_FROM)'; to='$(ENABLE_TO)' ;; \
	    STEP) from='$(STEP_FROM)'; to='$(STEP_TO)' ;; \
	  esac; \
	  FROM="$$from" TO="$$to" python3 -c 'import os, sys; text = open(sys.argv[1]).read(); \
	    assert text.count(os.environ["FROM"]) == 1, "fault text not found once"; \
	    open(sys.argv[2], "w").write(text.replace(os.environ["FROM"], os.environ["TO"]))' \
	    $(ROOT)/rtl/tess_lane.sv $$folder/tess_lane.sv || { echo "MISSED $$fault: the fault could not be made"; status=1; continue; }; \
	  if DEPTH=10 bash $(HERE)/prove.sh $$folder $$folder/tess_lane.sv 1 $(SECONDS_PER_PART) $$part > $$folder/summary.txt 2>&1; then \
	    echo "MISSED $$fault: part $$part was proved"; status=1; \
	  elif grep -q "^FAIL  part $$part:" $$folder/summary.txt; then \
	    echo "caught $$fault: $$(grep "^FAIL  part $$part:" $$folder/summary.txt)"; \
	  else \
	    echo "MISSED $$fault: part $$part ended without a counterexample"; status=1; \
	  fi; \
	done; exit $$status
