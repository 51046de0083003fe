# setup repair on the global placement, before legalization
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
