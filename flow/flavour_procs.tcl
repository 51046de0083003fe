# the flavour recovery's steps, shared by the routed recovery and the lane's recovery on its placement. Each
# reads the block from ::block and the swaps it keeps from ::swapped, since the flow sources a hook inside a procedure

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

# SLVT cells off the clock network to LVT, most slack first, each kept where its output and the nets that drive it
# keep the floor, and then every swap along a path under the floor taken back
proc recover_flavours {floor} {
    # candidates: combinational SLVT cells that drive no clock net, most slack first
    set candidates {}
    foreach inst [$::block getInsts] {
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

    set ::swapped [dict create]
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name master
        if {$slack < $floor} {
            break
        }
        set inst [$::block findInst $name]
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
}
