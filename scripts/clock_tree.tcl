# usage: openroad -exit scripts/clock_tree.tcl, with LEF_FILES, DEF_FILE, LIB_FILES, CORNER, SDC_FILE, INSERTION_MAX,
# SKEW_MAX and PORT_OFFSET_MAX (ps) in the environment. CLOCK_OWN_BOUNDS gives other clocks an insertion bound of
# their own. SPEF_FILE, BOUNDED_CLOCKS (core_clk), MACRO_ADVANCE_MIN (ps) and
# MACRO_ADVANCE_OPEN, INSERTION_OPEN and SKEW_OPEN (the row of tb/pending that lists that miss, 0 where none does) are optional, and without a SPEF_FILE parasitics are estimated from placement with PLATFORM_DIR's setRC.tcl.
# Both levels are linked flat from NETLIST_FILES (the top's netlist, then the lane's) in place of DEF_FILE, with TOP
# naming the top module, LANE_INSTANCES the lanes and LANE_SPEF the lanes' parasitics under their paths, joined to
# the top's nets at their pins (scripts/spef_stitch.py); SPEF_FILE is then the top's own. LAUNCH_ADVANCE_MAX (ps) then
# bounds how far ahead of a lane's register mean the registers that drive its LANE_LAUNCH_PORTS are clocked. In a DEF,
# instances of the masters in BLOCK_MASTERS are blocks whose registers this session cannot see

proc refuse {message} {
    puts "error: $message"
    exit 2
}

set netlists {}
if {[info exists ::env(NETLIST_FILES)]} {
    set netlists $::env(NETLIST_FILES)
}
set layout [expr {[llength $netlists] ? {TOP} : {DEF_FILE}}]
foreach name [list LEF_FILES $layout LIB_FILES CORNER SDC_FILE INSERTION_MAX SKEW_MAX PORT_OFFSET_MAX] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        refuse "$name is not set"
    }
}
foreach name {INSERTION_MAX SKEW_MAX PORT_OFFSET_MAX MACRO_ADVANCE_MIN LAUNCH_ADVANCE_MAX} {
    if {[info exists ::env($name)] && $::env($name) ne "" && ![string is double -strict $::env($name)]} {
        refuse "$name is $::env($name), not a number of ps"
    }
}
set bounded core_clk
if {[info exists ::env(BOUNDED_CLOCKS)]} {
    set bounded $::env(BOUNDED_CLOCKS)
}
# clocks held to an insertion bound of their own, as clock and ps pairs, in place of the reported-only figure
set own_bounds {}
if {[info exists ::env(CLOCK_OWN_BOUNDS)]} {
    set own_bounds $::env(CLOCK_OWN_BOUNDS)
    if {[llength $own_bounds] % 2} {
        refuse "CLOCK_OWN_BOUNDS is $own_bounds, not clock and ps pairs"
    }
    foreach {clock bound} $own_bounds {
        if {![string is double -strict $bound]} {
            refuse "CLOCK_OWN_BOUNDS gives $clock $bound, not a number of ps"
        }
    }
}
set advance_min ""
if {[info exists ::env(MACRO_ADVANCE_MIN)]} {
    set advance_min $::env(MACRO_ADVANCE_MIN)
}
# the row of tb/pending that an *_OPEN variable names, empty where it names none
proc listed_row {name} {
    if {![info exists ::env($name)] || $::env($name) in {"" 0}} {
        return ""
    }
    return $::env($name)
}
set advance_row [listed_row MACRO_ADVANCE_OPEN]
set advance_open [expr {$advance_row ne ""}]

# design
set spef ""
if {[info exists ::env(SPEF_FILE)]} {
    set spef $::env(SPEF_FILE)
}
set lanes {}
if {[info exists ::env(LANE_INSTANCES)]} {
    set lanes $::env(LANE_INSTANCES)
}
set lane_spef ""
if {[llength $lanes]} {
    if {![llength $netlists] || $spef eq "" || ![info exists ::env(LANE_SPEF)] || $::env(LANE_SPEF) eq ""} {
        refuse "LANE_INSTANCES needs NETLIST_FILES, SPEF_FILE and LANE_SPEF"
    }
    set lane_spef $::env(LANE_SPEF)
}
set launch_max ""
if {[info exists ::env(LAUNCH_ADVANCE_MAX)]} {
    set launch_max $::env(LAUNCH_ADVANCE_MAX)
}
set launch_ports {}
if {[info exists ::env(LANE_LAUNCH_PORTS)]} {
    set launch_ports $::env(LANE_LAUNCH_PORTS)
}
if {$launch_max ne "" && (![llength $lanes] || ![llength $launch_ports])} {
    refuse "LAUNCH_ADVANCE_MAX needs LANE_INSTANCES and LANE_LAUNCH_PORTS"
}

# the lane instance that a flat instance name lies in, or top
proc level_of {instance} {
    global lanes
    set plain [string map {\\ ""} $instance]
    foreach level $lanes {
        if {[string first "[string map {\\ ""} $level]/" $plain] == 0} {
            return $level
        }
    }
    return top
}

set hardened {}
if {[info exists ::env(BLOCK_MASTERS)]} {
    set hardened $::env(BLOCK_MASTERS)
}
set design [expr {[llength $netlists] ? $netlists : $::env(DEF_FILE)}]
foreach file [concat $::env(LIB_FILES) $::env(LEF_FILES) $design [list $::env(SDC_FILE)] $spef $lane_spef] {
    if {![file readable $file]} {
        refuse "cannot read $file"
    }
}
foreach lib $::env(LIB_FILES) {
    if {[catch {read_liberty $lib} message]} {
        refuse "reading $lib: $message"
    }
}
foreach lef $::env(LEF_FILES) {
    if {[catch {read_lef $lef} message]} {
        refuse "reading $lef: $message"
    }
}
if {[llength $netlists]} {
    foreach file $netlists {
        if {[catch {read_verilog $file} message]} {
            refuse "reading $file: $message"
        }
    }
    if {[catch {link_design $::env(TOP)} message]} {
        refuse "linking $::env(TOP): $message"
    }
} elseif {[catch {read_def $::env(DEF_FILE)} message]} {
    refuse "reading $::env(DEF_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    refuse "no design in $design"
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    refuse "reading $::env(SDC_FILE): $message"
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
    refuse "the session's time unit is not 1 ps"
}
foreach name $bounded {
    if {![llength [get_clocks -quiet $name]]} {
        refuse "no clock $name in $::env(SDC_FILE)"
    }
}

# the tree is measured as built, so the SDC's early and late derates are taken off
unset_timing_derate
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        refuse "reading $spef: $message"
    }
    set parasitics "extracted ($spef)"
    if {$lane_spef ne ""} {
        if {[catch {read_spef $lane_spef} message]} {
            refuse "reading $lane_spef: $message"
        }
        append parasitics " with the lanes' ($lane_spef)"
    }

    # a SPEF of another layout leaves nets bare, so every clock net must be annotated
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        refuse "no parasitic annotation report"
    }
    if {$bare > 0.05 * [llength [$block getNets]]} {
        refuse "$spef leaves $bare drivers without parasitics"
    }
    foreach line [split $annotation "\n"] {
        set pin [get_pins -quiet [string trim $line]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            refuse "clock pin [get_full_name $pin] is on a net without parasitics"
        }
    }
} else {
    if {![info exists ::env(PLATFORM_DIR)] || ![file readable $::env(PLATFORM_DIR)/setRC.tcl]} {
        refuse "no SPEF_FILE, and no PLATFORM_DIR with setRC.tcl to estimate parasitics"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "design: $design"
puts "corner $::env(CORNER), parasitics $parasitics, clocks propagated, no derates"


# register files, hardened blocks seen as abstracts, and the kind of each master
set macros {}
set abstracts {}
set macro_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $hardened} {
        lappend abstracts [$inst getName]
        dict set macro_masters $master 1
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
        dict set macro_masters $master 1
    }
}
if {[llength $abstracts]} {
    puts "[llength $abstracts] blocks are abstracts here, so their registers are not measured in this session"
}
set kinds {}
proc master_kind {master} {
    global kinds
    if {![dict exists $kinds $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell eq ""} {
            refuse "no Liberty view of $master"
        }
        if {[get_property $cell is_buffer]} {
            dict set kinds $master buffer
        } elseif {[get_property $cell is_inverter]} {
            dict set kinds $master inverter
        } else {
            dict set kinds $master other
        }
    }
    return [dict get $kinds $master]
}

# arrival of the rising edge at a clock pin in ps, or empty where no clock arrives
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e9} {
        return ""
    }
    return $time
}

# input clock pins of the instances that clock NAME reaches, with their arrivals
proc clock_pins {instances name} {
    set found {}
    foreach instance $instances {
        foreach pin [get_pins -quiet -of_objects [sta::find_instance $instance]] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin] && $name in [lmap item [get_property $pin clocks] {get_name $item}]} {
                set time [arrival $pin]
                if {$time ne ""} {
                    dict set found [get_full_name $pin] $time
                }
            }
        }
    }
    return $found
}

proc summary {times} {
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $count $low $mean $high [expr {$high - $low}]]
}

# registers that take an input port or drive an output port. Reset and scan have no budget against the mean
set unbudgeted {core_rst_n scan_*}
set clock_ports {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip [dict exists $clock_ports $name]
    foreach pattern $unbudgeted {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    switch [get_property $port direction] {
        input {
            lappend inputs $port
        }
        output {
            lappend outputs $port
        }
    }
}
if {![llength $inputs] || ![llength $outputs]} {
    refuse "no budgeted input or output port in the design"
}
set port_instances {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
        dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# the lane's cell pins on the named input ports, read from the lane's netlist as {instance pin} pairs
proc port_loads {file ports} {
    set loads {}
    set found {}
    set instance ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> name]} {
            set instance [string trimleft $name \\]
        }
        foreach {-> pin net base} [regexp -all -inline {\.(\w+)\((([A-Za-z_]\w*)(?:\[\d+\])?)\)} $line] {
            if {$base in $ports} {
                lappend loads [list $instance $pin]
                dict set found $base 1
            }
        }
    }
    close $channel
    foreach port $ports {
        if {![dict exists $found $port]} {
            refuse "no cell of $file is on the port $port"
        }
    }
    return $loads
}

# clock pins of the registers that drive each lane's launch ports
set launchers {}
if {[llength $launch_ports] && [llength $lanes]} {
    set loads [port_loads [lindex $netlists end] $launch_ports]
    foreach lane $lanes {
        set pins {}
        foreach load $loads {
            lassign $load instance pin
            set name "[string map {\\ ""} $lane]/$instance/$pin"
            set found [sta::find_pin [string map {[ \\[ ] \\]} $name]]
            if {$found eq "NULL" || $found eq ""} {
                set found [sta::find_pin $name]
            }
            if {$found eq "NULL" || $found eq ""} {
                refuse "no pin $name in the linked design"
            }
            lappend pins $found
        }
        set starts {}
        foreach start [get_fanin -to $pins -startpoints_only -flat] {
            if {![get_property $start is_port] && [get_property $start is_register_clock]} {
                lappend starts $start
            }
        }
        if {![llength $starts]} {
            refuse "no register drives the ports $launch_ports of $lane"
        }
        dict set launchers $lane $starts
    }
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts "\nclock $name"
    set limited [expr {$name in $bounded}]

    # tree from the port, its cells and depth
    set source [lindex [get_property $clock sources] 0]
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        refuse "clock $name has no port net in the design"
    }
    set counts [dict create buffer 0 inverter 0 other 0]
    set visited {}
    set level 0
    set depth 0
    set sinks 0
    set data_loads 0
    set port_net [$bterm getNet]
    set port_fanout [llength [$port_net getITerms]]
    set front [list $port_net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
                    incr sinks
                    continue
                }
                if {[dict exists $visited [$inst getName]]} {
                    continue
                }
                dict set visited [$inst getName] 1
                set kind [master_kind [[$inst getMaster] getName]]
                set outs {}
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set out_pin [sta::find_pin "[$inst getName]/[[$other getMTerm] getName]"]
                        if {$kind ne "other" || [sta::is_clock $out_pin]} {
                            lappend outs [$other getNet]
                        }
                    }
                }
                # a clock that reaches logic and leaves it as data ends there
                if {![llength $outs]} {
                    incr data_loads
                    continue
                }
                dict incr counts $kind
                set depth [expr {max($depth, $level + 1)}]
                lappend next {*}$outs
            }
        }
        set front $next
        incr level
    }
    puts [format "  tree: %d buffers, %d inverters, %d gates, %d levels, %d clock pins, %d data loads, %d loads on the port's net" \
        [dict get $counts buffer] [dict get $counts inverter] [dict get $counts other] $depth $sinks $data_loads $port_fanout]

    # register and register-file clock pins
    set registers {}
    set ports {}
    set by_level {}
    set unreached 0
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $macro_masters [get_property $cell ref_name]]} {
            continue
        }
        set instance [get_full_name $cell]
        set time [arrival $pin]
        if {$time eq ""} {
            incr unreached
            continue
        }
        dict set registers [get_full_name $pin] $time
        if {[dict exists $port_instances $instance]} {
            dict set ports [get_full_name $pin] $time
        }
        dict set by_level [level_of $instance] [get_full_name $pin] $time
    }
    set macro_pins [clock_pins $macros $name]
    set abstract_pins [clock_pins $abstracts $name]
    if {![dict size $registers]} {
        if {$unreached} {
            fail "$name reaches none of its $unreached registers"
        } else {
            puts "  no register on $name"
        }
        continue
    }
    if {$unreached} {
        fail "$name reaches $unreached of its registers with no arrival"
    }
    if {[dict get $counts buffer] + [dict get $counts inverter] == 0} {
        fail "$name has no clock tree: the port's net drives $port_fanout loads with no buffer or inverter"
    }

    lassign [summary [dict values $registers]] count low mean high skew
    puts [format "  %-22s %6s %9s %9s %9s %9s" "clock pins" count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
    puts [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f" registers $count $low $mean $high $skew]
    if {[dict size $ports]} {
        lassign [summary [dict values $ports]] port_count port_low port_mean port_high port_skew
        puts [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f" "port registers" $port_count $port_low $port_mean $port_high $port_skew]
        puts [format "  port registers lie %.1f to %+.1f ps from the register mean" [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
    } else {
        puts "  no port register on $name"
    }
    # each level on its own, and how far each lane's registers lie from the top's
    if {[llength $lanes]} {
        if {[dict exists $by_level top]} {
            lassign [summary [dict values [dict get $by_level top]]] - - top_mean
        }
        foreach level [concat top $lanes] {
            if {![dict exists $by_level $level]} {
                if {$limited} {
                    fail "$name reaches no register in $level"
                } else {
                    puts "  no register of $name in $level"
                }
                continue
            }
            lassign [summary [dict values [dict get $by_level $level]]] level_count level_low level_mean level_high level_skew
            puts [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f" [expr {$level eq "top" ? "top registers" : $level}] \
                $level_count $level_low $level_mean $level_high $level_skew]
            if {$level ne "top" && [info exists top_mean]} {
                puts [format "    mean %+.1f ps from the top's register mean" [expr {$level_mean - $top_mean}]]
            }
        }
        unset -nocomplain top_mean
    }
    # registers that drive the lanes' launch ports, ahead of each lane's register mean
    if {[dict size $launchers] && $limited} {
        set advances {}
        set worst ""
        set beyond {}
        foreach lane $lanes {
            if {![dict exists $by_level $lane]} {
                continue
            }
            lassign [summary [dict values [dict get $by_level $lane]]] - - lane_mean
            foreach start [dict get $launchers $lane] {
                if {$name ni [lmap item [get_property $start clocks] {get_name $item}]} {
                    continue
                }
                set time [arrival $start]
                if {$time eq ""} {
                    fail "[get_full_name $start], which drives $lane, has no arrival of $name"
                    continue
                }
                set advance [expr {$lane_mean - $time}]
                lappend advances $advance
                set pair [format "%s at %.1f ps, %.1f ps ahead of %s (mean %.1f ps)" [get_full_name $start] $time $advance \
                    $lane $lane_mean]
                if {$worst eq "" || $advance > [lindex $worst 0]} {
                    set worst [list $advance $pair]
                }
                if {$launch_max ne "" && $advance > $launch_max} {
                    lappend beyond [list $advance $pair]
                }
            }
        }
        if {![llength $advances]} {
            fail "no register of $name drives the ports $launch_ports of a lane"
        } else {
            puts [format "  lane port drivers: %d register and lane pairs, %.1f to %.1f ps ahead of the lane's register mean" \
                [llength $advances] [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
            puts "    worst: [lindex $worst 1]"
        }
        if {$launch_max eq ""} {
            puts "  lane port drivers: reported only, LAUNCH_ADVANCE_MAX is not set"
        }
        foreach item [lrange [lsort -real -decreasing -index 0 $beyond] 0 9] {
            fail "register [lindex $item 1], above $launch_max ps"
        }
        if {[llength $beyond] > 10} {
            fail "[expr {[llength $beyond] - 10}] more lane port drivers of $name above $launch_max ps ahead"
        }
    }
    if {[dict size $abstract_pins]} {
        lassign [summary [dict values $abstract_pins]] block_count block_low block_mean block_high block_skew
        puts [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f" "block clock pins" $block_count $block_low $block_mean $block_high $block_skew]
        puts [format "  block clock pins lie %.1f to %.1f ps ahead of the register mean" [expr {$mean - $block_high}] [expr {$mean - $block_low}]]
    }
    if {[dict size $macro_pins]} {
        lassign [summary [dict values $macro_pins]] macro_count macro_low macro_mean macro_high macro_skew
        puts [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f" "register-file pins" $macro_count $macro_low $macro_mean $macro_high $macro_skew]
        puts [format "  register-file advance on the register mean: %.1f to %.1f ps, mean %.1f ps" \
            [expr {$mean - $macro_high}] [expr {$mean - $macro_low}] [expr {$mean - $macro_mean}]]
    }

    if {!$limited && [dict exists $own_bounds $name]} {
        set bound [dict get $own_bounds $name]
        if {$high > $bound} {
            fail [format "%s insertion delay reaches %.1f ps, above its own %g ps" $name $high $bound]
        } else {
            puts [format "  %s: insertion %.1f ps, within its own %g ps" $name $high $bound]
        }
        continue
    }
    if {!$limited} {
        puts "  $name: reported only, the clock plan sets no bound on it"
        continue
    }
    # INSERTION_OPEN names the row of the pending list that holds the insertion miss of this corner: it is reported
    # as open then, and an insertion within the bound that is listed fails
    set insertion_row [listed_row INSERTION_OPEN]
    set insertion_open [expr {$insertion_row ne "" && $name eq "core_clk"}]
    if {$high > $::env(INSERTION_MAX) && $insertion_open} {
        puts [format "open (listed in tb/pending): %s insertion delay reaches %.1f ps, above %g ps" $name $high \
            $::env(INSERTION_MAX)]
    } elseif {$high > $::env(INSERTION_MAX)} {
        fail [format "%s insertion delay reaches %.1f ps, above %g ps" $name $high $::env(INSERTION_MAX)]
    } elseif {$insertion_open} {
        fail [format "%s insertion delay reaches %.1f ps, within %g ps, but tb/pending lists it as open (row %s)" $name \
            $high $::env(INSERTION_MAX) $insertion_row]
    }
    # SKEW_OPEN likewise for the skew of this corner
    set skew_row [listed_row SKEW_OPEN]
    set skew_open [expr {$skew_row ne "" && $name eq "core_clk"}]
    if {$skew > $::env(SKEW_MAX)} {
        set ranked [lsort -real -stride 2 -index 1 $registers]
        set message [format "%s skew among registers is %.1f ps, above %g ps (earliest %s, latest %s)" $name $skew \
            $::env(SKEW_MAX) [lindex $ranked 0] [lindex $ranked end-1]]
        if {$skew_open} {
            puts "open (listed in tb/pending): $message"
        } else {
            fail $message
        }
    } elseif {$skew_open} {
        fail [format "%s skew among registers is %.1f ps, within %g ps, but tb/pending lists it as open (row %s)" $name \
            $skew $::env(SKEW_MAX) $skew_row]
    }
    set far 0
    dict for {pin time} $ports {
        if {abs($time - $mean) > $::env(PORT_OFFSET_MAX)} {
            incr far
            if {$far <= 10} {
                fail [format "port register %s at %.1f ps, %+.1f ps from the mean" $pin $time [expr {$time - $mean}]]
            }
        }
    }
    if {$far > 10} {
        fail "[expr {$far - 10}] more port registers of $name beyond $::env(PORT_OFFSET_MAX) ps from the mean"
    }
    # a miss that tb/pending lists is reported as open, and a listed miss that is met fails
    if {$advance_min ne ""} {
        set late 0
        dict for {pin time} $macro_pins {
            if {$mean - $time < $advance_min} {
                incr late
                set message [format "register-file pin %s has an advance of %.1f ps on the register mean, under %g ps" $pin \
                    [expr {$mean - $time}] $advance_min]
                if {$advance_open} {
                    puts "open (listed in tb/pending): $message"
                } elseif {$late <= 10} {
                    fail $message
                }
            }
        }
        if {$late > 10 && !$advance_open} {
            fail "[expr {$late - 10}] more register-file pins of $name with an advance under $advance_min ps"
        }
        if {$late == 0 && $advance_open} {
            fail "every register-file pin of $name is $advance_min ps ahead or more, but tb/pending lists the advance as open\
                (row $advance_row)"
        }
    }
}

puts "\nclock tree check ($::env(CORNER)): [expr {$failures ? {FAIL} : {PASS}}] ($failures failures)"
exit [expr {$failures ? 1 : 0}]
