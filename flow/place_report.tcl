# slow-corner timing and a congestion estimate of the placed design
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose

puts "slow corner, placement parasitics"
report_worst_slack -max
report_wns
report_tns

# endpoints within 5% of the core period or failing, by unit, with the worst path of each
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    for {set i 0} {$i < [llength $parts] - 1} {incr i} {
        if {[string match u_* [lindex $parts $i]]} {
            return [join [lrange $parts 0 $i] .]
        }
    }
    return (top)
}
set near [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near]
set failing 0
set units {}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set key "[unit_of $start] -> [unit_of $end]"
    if {$slack < 0} {
        incr failing
    }
    if {![dict exists $units $key]} {
        dict set units $key [list 0 $slack $start $end]
    }
    dict set units $key [lreplace [dict get $units $key] 0 0 [expr {[lindex [dict get $units $key] 0] + 1}]]
}
puts [format "%d failing endpoints, %d within %.1f ps" $failing [llength $paths] $near]
puts [format "%-60s %8s %10s  %s" "start unit -> end unit" endpoints "worst (ps)" "worst path"]
foreach {key value} [lsort -stride 2 -index {1 1} -real $units] {
    lassign $value count slack start end
    puts [format "%-60s %8d %10.1f  %s -> %s" $key $count $slack $start $end]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

# congestion estimate, not saved
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
