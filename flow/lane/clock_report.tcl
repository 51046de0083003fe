foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNER_NAME)

# insertion delay from the clock port to the registers' clock pins, and to the clock gates'
set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    lappend registers [get_property $pin arrival_max_rise]
}
if {![llength $registers]} {
    puts "error: no register on core_clk"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set low [tcl::mathfunc::min {*}$registers]
set high [tcl::mathfunc::max {*}$registers]
puts [format "clock %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers (%s)" \
    $corner $low $high $mean [expr {$high - $low}] [llength $registers] $parasitics]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    puts [format "clock %s: gate %s at %.1f ps" $corner [get_full_name $gate] \
        [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]]
}

# time that the lane takes of the period on its port paths: the period less uncertainty, the top's budget and slack.
# The top's registers share no part of the lane's tree, so these paths get no reconvergence credit
set ::sta_crpr_enabled 0
set period [get_property [get_clocks core_clk] period]
set inputs [get_ports {rst gate_force in_valid in_k[*] in_select[*] in_records[*]}]
set outputs [get_ports {out_valid out_vertex[*]}]
foreach {side ports budget} [list input $inputs 400 output $outputs 400] {
    set from_to [expr {$side eq "input" ? "-from" : "-to"}]
    set setup [lindex [find_timing_paths $from_to $ports -path_delay max -group_path_count 1] 0]
    set hold [lindex [find_timing_paths $from_to $ports -path_delay min -group_path_count 1] 0]
    set setup_slack [get_property $setup slack]
    puts [format "ports %s %s: setup slack %.1f ps, the lane takes %.1f ps of %.1f, hold slack %.1f ps (%s to %s)" \
        $corner $side $setup_slack [expr {$period - 21 - $budget - $setup_slack}] $period [get_property $hold slack] \
        [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
}
report_checks -from $inputs -path_delay max -format full_clock_expanded
report_checks -to $outputs -path_delay max -format full_clock_expanded
