# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners against the built tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# the tree as built
write_def $::env(RESULTS_DIR)/4_cts.def
