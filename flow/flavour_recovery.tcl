# SLVT cells off the clock network go back to LVT wherever the slow corner keeps the floor of setup slack
# through them and through the nets that drive them. The cells of a flavour share one footprint, so the
# routing stands as it is. Hold is then checked at the fast corner in a session of its own
set step $::env(RECOVERY_STEP)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/[expr {$step eq "setup" ? "5_4_eco" : "5_5_recovery_slow"}].odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_5_recovery_$step.spef
read_spef $::env(RESULTS_DIR)/5_5_recovery_$step.spef
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] flavour_procs.tcl]

# a swap only slows a data path, but a hold path under the margin takes back every swap along it
if {$step eq "hold"} {
    set ::swapped [dict create]
    set list [open $::env(RESULTS_DIR)/5_5_recovery_swaps.txt]
    while {[gets $list line] >= 0} {
        dict set ::swapped {*}$line
    }
    close $list
    report_worst_slack -min
    set margin $::env(RECOVERY_HOLD_MARGIN)
    puts "recovery: [restore_paths min $margin] swaps taken back on hold paths under $margin ps at the fast corner"
    report_worst_slack -min
    write_db $::env(RESULTS_DIR)/5_5_recovery.odb
    exit
}

report_worst_slack -max
report_tns

puts "flavours before recovery: [flavour_count $block]"
recover_flavours $::env(RECOVERY_FLOOR)

puts "flavours after recovery: [flavour_count $block]"
report_worst_slack -max
report_tns
set list [open $::env(RESULTS_DIR)/5_5_recovery_swaps.txt w]
dict for {name master} $::swapped {
    puts $list "$name $master"
}
close $list
write_db $::env(RESULTS_DIR)/5_5_recovery_slow.odb
