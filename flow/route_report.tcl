# timing of the routed design at one corner, with extracted parasitics, and the wiring counts that CI judges
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ROUTED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTED_SPEF)
read_spef $::env(ROUTED_SPEF)

# the project's constraints, with port budgets from this corner's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
puts "check_setup begin"
check_setup -verbose
puts "check_setup end"

puts "mode $::env(SIGNOFF_MODE), corner $::env(CORNER_NAME), extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# signal nets with two or more pins and no wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "unrouted: [$net getName]"
        }
        incr unrouted
    }
}
puts "unrouted nets $unrouted"

# supply pins of placed instances that are on no supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$unconnected < 10} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr unconnected
        }
    }
}
puts "unconnected supply pins $unconnected"

# violations that the router left, from its report
set violations 0
set report [open $::env(ROUTE_DRC_REPORT)]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
puts "router violations $violations"
