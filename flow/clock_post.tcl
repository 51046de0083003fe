# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TESS_SDC)
estimate_parasitics -placement

# mean arrival of the registers on core_clk at the fast corner, macros and gates left out
proc clock_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# inner nets of the tree below a net, which drive buffers and gates alone, without crossing a gate or an
# inverter. Leaf nets are left out, so that a register file never loads a net that clocks registers
proc clock_buffered_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inner 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]] \
                    && ![string match {ICG*} [[[$iterm getInst] getMaster] getName]]} {
                set inner 0
            }
        }
        if {$inner} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]]} {
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

proc clock_driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            return [list [get_property $pin arrival_min_rise] [$iterm getAvgXY]]
        }
    }
    return [list 0.0 [list 1 0 0]]
}

# each register file gets a buffer of its own beside its clock pins, fed from the buffered net nearest to it
# whose fast-corner arrival puts the pins ahead of the register mean by the advance of the clock plan, since
# the macros' hold does not shrink at that corner. A second pass corrects each aim by the delay it met
set advance 35.0
set window 20.0
set mean [clock_register_mean]
set target [expr {$mean - $advance}]
set block [ord::get_db_block]
set roots {}
foreach entry $::clock_macro_pins {
    dict set roots [lindex $entry 2] 1
}
set candidates {}
foreach root [dict keys $roots] {
    foreach net [clock_buffered_nets [$block findNet $root]] {
        lassign [clock_driver_arrival $net] arrival xy
        lappend candidates [list $net $arrival {*}[lrange $xy 1 2]]
    }
}
puts [format "clock plan: register mean %.1f ps at the fast corner, register files aimed at %.1f ps, %d candidate nets" $mean $target [llength $candidates]]

proc clock_pick {candidates aim x y window} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        set late [expr {$arrival - $aim}]
        if {$late > 0 || $late < -$window} {
            set score [expr {1e9 + abs($late)}]
        } else {
            set score [expr {abs($cx - $x) + abs($cy - $y)}]
        }
        if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
        }
    }
    return $best
}

set buffer_master [[ord::get_db] findMaster $::env(TESS_MACRO_CLOCK_BUFFER)]
set macro_buffers {}
foreach entry $::clock_macro_pins {
    lassign $entry inst_name pin_name root
    if {[dict exists $macro_buffers $inst_name]} {
        set buffer [dict get $macro_buffers $inst_name]
    } else {
        set index [dict size $macro_buffers]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$index]
        set net [odb::dbNet_create $block clknet_regfile_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        dict set macro_buffers $inst_name $buffer
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    $iterm connect [[$buffer findITerm Y] getNet]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

proc clock_macro_arrival {buffer} {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
        }
    }
}

set offsets {}
dict for {inst_name buffer} $macro_buffers {
    lassign [[$buffer findITerm A] getAvgXY] found x y
    set net [clock_pick $candidates $target $x $y $window]
    [$buffer findITerm A] connect $net
}
estimate_parasitics -placement
dict for {inst_name buffer} $macro_buffers {
    set input [[$buffer findITerm A] getNet]
    set given [lindex [clock_driver_arrival $input] 0]
    set delay [expr {[clock_macro_arrival $buffer] - $given}]
    lassign [[$buffer findITerm A] getAvgXY] found x y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [clock_pick $candidates [expr {$target - $delay}] $x $y $window]
}
estimate_parasitics -placement
dict for {inst_name buffer} $macro_buffers {
    puts [format "clock plan: %s on %s, %.1f ps ahead of the register mean at the fast corner" $inst_name \
        [[[$buffer findITerm A] getNet] getName] [expr {$mean - [clock_macro_arrival $buffer]}]]
}

# timing repair at both corners against the built tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
