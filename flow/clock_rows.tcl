foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: the clock plan's estimate from placement, or a SPEF
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {[string match *.spef $parasitics] && [file readable $parasitics]} {
    read_spef $parasitics
} else {
    error "clock rows: CLOCK_PARASITICS is $parasitics, neither placement nor a readable SPEF"
}
set ::clock_tree_built 1
read_sdc $::env(TESS_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
puts "clock rows: $::env(CLOCK_DB), corner $::env(CORNER_NAME), parasitics from $parasitics, no derates"

proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# register mean on core_clk, macros and clock gates left out
set sum 0.0
set count 0
set low ""
set high ""
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
        continue
    }
    set time [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $time}]
    incr count
    set low [expr {$low eq "" ? $time : min($low, $time)}]
    set high [expr {$high eq "" ? $time : max($high, $time)}]
}
set mean [expr {$sum / $count}]
puts [format "registers: %d, %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean]

# the chain of cells from the clock port to a pin, each with its input arrival and place
proc chain {pin_name} {
    set block [ord::get_db_block]
    set steps {}
    set name $pin_name
    while {1} {
        lassign [split $name /] inst_name
        set iterm [[$block findInst $inst_name] findITerm [lindex [split $name /] end]]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set input_name [$driver getName]/[[$input getMTerm] getName]
        lassign [$driver getLocation] x y
        set steps [linsert $steps 0 [format "    %-44s %-22s %6.1f %6.1f um  in %6.1f ps  fanout %d" [$driver getName] \
            [[$driver getMaster] getName] [um $x] [um $y] [arrival $input_name] [llength [$net getITerms]]]]
        set name $input_name
    }
    return $steps
}

# register-file rows, named by the row buffer that drives them
set block [ord::get_db_block]
foreach head [lsort [lmap inst [$block getInsts] {
    expr {[string match clkbuf_regfile_* [$inst getName]] && [regexp {^clkbuf_regfile_(front|lane)[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]] {
    set latest ""
    set earliest ""
    foreach buffer [[[[$block findInst $head] findITerm Y] getNet] getITerms] {
        if {![$buffer isInputSignal]} {
            continue
        }
        foreach load [[[[$buffer getInst] findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isBlock]} {
                set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
                set time [arrival $pin]
                if {$latest eq "" || $time > [lindex $latest 1]} {
                    set latest [list $pin $time]
                }
                if {$earliest eq "" || $time < $earliest} {
                    set earliest $time
                }
            }
        }
    }
    lassign $latest pin time
    puts [format "\nrow %s: %.1f to %.1f ps ahead of the register mean, latest pin %s at %.1f ps" \
        [string range $head 15 end] [expr {$mean - $time}] [expr {$mean - $earliest}] $pin $time]
    puts [join [chain $pin] "\n"]
}

# the lane's clock tree path from its model at the pin's slew (ps), rising tables
proc lane_tree_path {model kind slew} {
    set file [open $model]
    set text [read $file]
    close $file
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $text -> template values]} {
        error "clock rows: no $kind in $model"
    }
    if {![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template] $text -> index]} {
        error "clock rows: no template $template in $model"
    }
    set index [split $index ,]
    set values [split $values ,]
    set at 0
    while {$at < [llength $index] - 2 && $slew > [lindex $index [expr {$at + 1}]]} {
        incr at
    }
    lassign [lrange $index $at [expr {$at + 1}]] low_slew high_slew
    lassign [lrange $values $at [expr {$at + 1}]] low_value high_value
    set share [expr {min(1.0, max(0.0, ($slew - $low_slew) / ($high_slew - $low_slew)))}]
    return [expr {$low_value + $share * ($high_value - $low_value)}]
}

# lane clock pins, with the lanes' registers placed by the model's earliest and latest clock tree paths
set model [lsearch -inline -glob $::env(CORNER_LIB_FILES) */tess_lane_func_*.lib]
set both_high $high
foreach lane [get_cells -filter "ref_name == tess_lane"] {
    set pin [get_pins [get_full_name $lane]/clk]
    set time [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set earliest [expr {$time + [lane_tree_path $model min_clock_tree_path $slew]}]
    set latest [expr {$time + [lane_tree_path $model max_clock_tree_path $slew]}]
    set both_high [expr {max($both_high, $latest)}]
    puts [format "\nlane pin %s at %.1f ps (slew %.1f ps), its registers %.1f to %.1f ps by the model" \
        [get_full_name $pin] $time $slew $earliest $latest]
    puts [join [chain [get_full_name $pin]] "\n"]
}
puts [format "\nboth levels: insertion %.1f ps (the lanes' registers by the model)" $both_high]

set latest ""
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
        continue
    }
    if {$latest eq "" || [get_property $pin arrival_max_rise] > [get_property $latest arrival_max_rise]} {
        set latest $pin
    }
}
puts [format "\nlatest register of the top %s at %.1f ps" [get_full_name $latest] [get_property $latest arrival_max_rise]]
puts [join [chain [get_full_name $latest]] "\n"]
