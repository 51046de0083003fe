# setup and hold repair on the routed design with extracted parasitics, both corners in one session as the
# flow's own stages have them, and fillers laid again afterwards. Where ECO_CLOCK_SKEW (ps) is set, the routed
# clock trees are evened out first, rerouted and extracted: the top's tree as built came to 47.4 ps of skew among
# registers at SS once routed (run ci-17), where the tree builder had counted 13.5 ps
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW) ne ""} {
    report_clock_skew
    repair_clock_tree -max_skew $::env(ECO_CLOCK_SKEW) -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
    report_clock_skew
}
repair_routed_timing -all_gains -more_rounds -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_4_eco.odb
