# the lane's registered inputs, by port
set ::boundary_groups {in_records in_k in_select in_valid rst gate_force}
set ::boundary_ports {rst gate_force in_valid in_k[*] in_select[*] in_records[*]}

proc boundary_signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

# registers reached from a block pin through buffers and inverters only, with the number of cells passed
proc boundary_loads {bterm} {
    set found {}
    set front [list [list [$bterm getNet] 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net cells
            if {$net eq "NULL" || $cells > 12} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found [list $inst $cells]
                    }
                    continue
                }
                set outputs [boundary_signal_pins $inst out]
                if {[llength [boundary_signal_pins $inst in]] == 1 && [llength $outputs] == 1} {
                    lappend next [list [[lindex $outputs 0] getNet] [expr {$cells + 1}]]
                }
            }
        }
        set front $next
    }
    return $found
}

# every boundary register of a port as {bterm inst cells}, found from the port's pins
proc boundary_registers {block port} {
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || ($name ne $port && ![string match "$port\\\[*" $name])} {
            continue
        }
        foreach load [boundary_loads $bterm] {
            lassign $load inst cells
            lappend registers [list $bterm $inst $cells]
        }
    }
    return $registers
}
