# timing of the top and its three lanes read flat, which decides every path across a lane's edge

.PHONY: flat-timing flat-timing-cases

FLAT_TIMING := $(BUILD)/flat_timing

# the lane's routed layout as its views hand it to the top: the final netlist and the parasitics extracted from the
# same database
FLAT_LANE_NETLIST ?= $(LANE_VIEWS)/tess_lane.v
FLAT_LANE_SPEF_SS ?= $(LANE_VIEWS)/tess_lane_SS.spef
FLAT_LANE_SPEF_FF ?= $(LANE_VIEWS)/tess_lane_FF.spef

# the top's, with the parasitics that make route-report extracts
FLAT_TOP_NETLIST ?= $(RESULTS)/6_final.v
FLAT_TOP_SPEF_SS ?= $(REPORTS)/5_route_slow.spef
FLAT_TOP_SPEF_FF ?= $(REPORTS)/5_route_fast.spef

FLAT_SDC ?= $(ROOT)/constraints/tess.sdc
FLAT_LANE_INSTANCES ?= g_lane[0].u_lane g_lane[1].u_lane g_lane[2].u_lane
# the router's report session timed the lanes' adder carries slower flat than in the lane alone (Tools, Steps)
FLAT_TIMING_RUN ?= $(STA_RUN)
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
# the cells and the register file; the lane is its netlist here, never its timing model, which the top's lists hold
flat_libs_SS = $(filter-out $(LANE_VIEWS)/%,$(SLOW_LIB_FILES))
flat_libs_FF = $(filter-out $(LANE_VIEWS)/%,$(FAST_LIB_FILES))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# mode $(1) at corner $(2) with the lane's netlist $(3) and parasitics $(4), logged in $(5), with the rows of the list
# $(6) (tb/pending unless given)
flat_timing = SIGNOFF_MODE=$(1) CORNER_NAME=$(2) CORNER_LIB_FILES="$(flat_libs_$(2))" \
	SLACK_OPEN=$(call pending_open,flat_slack_$(1)_$(2),$(6)) \
	FLAT_SDC=$(FLAT_SDC) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	LANE_NETLIST=$(3) LANE_SPEF=$(4) LANE_INSTANCES="$(FLAT_LANE_INSTANCES)" \
	FLAT_EXPECTED_WARNINGS="$(LAYOUT_REPORT_EXPECTED_WARNINGS)" \
	$(FLAT_TIMING_RUN) $(ROOT)/flow/flat_timing.tcl > $(5) 2>&1

# every mode and corner runs, the four sessions side by side, and the worse exit status stands
flat-timing:
	mkdir -p $(FLAT_TIMING)
	status=0; pids=; \
	$(foreach run,$(FLAT_RUNS),{ $(call flat_timing,$(call flat_mode,$(run)),$(call flat_corner,$(run)),$(FLAT_LANE_NETLIST),$(strip \
		$(FLAT_LANE_SPEF_$(call flat_corner,$(run)))),$(FLAT_TIMING)/$(run).log); } & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || { code=$$?; test $$code -gt $$status && status=$$code; }; done; \
	grep -h "^mode \|^worst setup\|^worst hold\|^worst boundary\|^unannotated drivers\|^flat timing" $(FLAT_RUNS:%=$(FLAT_TIMING)/%.log); \
	exit $$status

# bad copies of the lane's layout in mode func at SS, each refused for its own reason: a missing SPEF and a
# netlist with an unknown cell cannot be judged (exit 2), a net left out of the SPEF and an input wire made
# slow fail (exit 1)
FLAT_CASES := $(BUILD)/check_cases/flat
FLAT_CASE_PORT ?= in_valid
flat_case_run = { $(call flat_timing,func,SS,$(1),$(2),$(FLAT_CASES)/$(3).log); echo $$? > $(FLAT_CASES)/$(3).status; } &
flat_case = test "$$(cat $(FLAT_CASES)/$(1).status)" -eq $(2) || { echo "flat timing case $(1): exit $$(cat $(FLAT_CASES)/$(1).status), not $(2)"; exit 1; }; \
	grep "^flat timing: FAIL, $(3)" $(FLAT_CASES)/$(1).log

# the routed top with the lane's views in run $(1) (MODE_CORNER), where slack is met, with the list $(2): empty, or
# holding the row of that mode and corner alone
FLAT_LISTED := $(FLAT_CASES)/listed
flat_listed_run = { $(call flat_timing,$(call flat_mode,$(1)),$(call flat_corner,$(1)),$(FLAT_LANE_NETLIST),$(strip \
	$(FLAT_LANE_SPEF_$(call flat_corner,$(1)))),$(FLAT_CASES)/$(3).log,$(2)); echo $$? > $(FLAT_CASES)/$(3).status; } &
flat_passed = test "$$(cat $(FLAT_CASES)/$(1).status)" -eq 0 || { echo "flat timing case $(1): exit $$(cat $(FLAT_CASES)/$(1).status), not 0"; exit 1; }; \
	grep "^flat timing: PASS" $(FLAT_CASES)/$(1).log

# the four cases run side by side, and each is then held to its exit status and reason. Then each mode and corner
# fails where the list holds its slack open while it is met, four sessions at a time; that the same layout passes
# against a list without those rows is shown by flat-timing itself
flat-timing-cases:
	$(PYTHON) $(ROOT)/tests/cases/flat_cases.py $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF_SS) $(FLAT_CASES) $(FLAT_CASE_PORT)
	rm -f $(FLAT_CASES)/*.status
	$(call flat_case_run,$(FLAT_LANE_NETLIST),$(FLAT_CASES)/missing.spef,missing) \
	$(call flat_case_run,$(FLAT_CASES)/lane_unknown_cell.v,$(FLAT_LANE_SPEF_SS),unknown_cell) \
	$(call flat_case_run,$(FLAT_LANE_NETLIST),$(FLAT_CASES)/lane_dropped.spef,dropped) \
	$(call flat_case_run,$(FLAT_LANE_NETLIST),$(FLAT_CASES)/lane_slow_input.spef,slow_input) \
	wait
	$(call flat_case,missing,2,missing input)
	$(call flat_case,unknown_cell,2,link)
	$(call flat_case,dropped,1,unannotated drivers with loads)
	$(call flat_case,slow_input,1,negative slack)
	grep "^worst boundary max in .*: slack -" $(FLAT_CASES)/slow_input.log
	rm -rf $(FLAT_LISTED) && mkdir -p $(FLAT_LISTED)
	$(foreach run,$(FLAT_RUNS),echo 'flat_slack_$(run)  a case: listed while met' > $(FLAT_LISTED)/flat_slack_$(run);)
	$(foreach run,$(FLAT_RUNS),$(call flat_listed_run,$(run),$(FLAT_LISTED)/flat_slack_$(run),listed_$(run))) wait
	$(foreach run,$(FLAT_RUNS),{ $(call flat_case,listed_$(run),1,slack met .* (row flat_slack_$(run))); } &&) true
