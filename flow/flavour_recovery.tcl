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

# every swap along a path under the bound is taken back
proc restore_paths {delay bound} {
    set restored 0
    foreach path [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property [get_property $point pin] instance]]
            if {[dict exists $::swapped $name]} {
                replace_cell [$::block findInst $name] [dict get $::swapped $name]
                dict unset ::swapped $name
                incr restored
            }
        }
    }
    return $restored
}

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

proc flavour_count {block} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    return [format "LVT %d, RVT %d, SLVT %d of %d cells, SLVT share %.2f%%" [dict get $counts L] [dict get $counts R] \
        [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}]]
}

proc output_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc driver_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set slack [output_slack [$other getInst]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return $worst
}

puts "flavours before recovery: [flavour_count $block]"

# candidates: combinational SLVT cells that drive no clock net, most slack first
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    set slack [output_slack $inst]
    if {!$clock && $slack ne ""} {
        lappend candidates [list $slack [$inst getName] $master]
    }
}

set floor $::env(RECOVERY_FLOOR)
set ::swapped [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name master
    if {$slack < $floor} {
        break
    }
    set inst [$block findInst $name]
    replace_cell $inst [regsub {_SL$} $master _L]
    set driver [driver_slack $inst]
    if {[output_slack $inst] < $floor || ($driver ne "" && $driver < $floor)} {
        replace_cell $inst $master
    } else {
        dict set ::swapped $name $master
    }
}
puts "recovery: [dict size $::swapped] of [llength $candidates] SLVT cells off the clock network swapped to LVT at a floor of $floor ps"

# a swap also moves the slew and load on paths it is not on
for {set round 0} {$round < 10} {incr round} {
    set restored [restore_paths max $floor]
    puts "recovery: round $round, $restored swaps taken back on paths under the floor"
    if {!$restored} {
        break
    }
}

puts "flavours after recovery: [flavour_count $block]"
report_worst_slack -max
report_tns
set list [open $::env(RESULTS_DIR)/5_5_recovery_swaps.txt w]
dict for {name master} $::swapped {
    puts $list "$name $master"
}
close $list
write_db $::env(RESULTS_DIR)/5_5_recovery_slow.odb
