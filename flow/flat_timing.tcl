# timing of the top with its lanes at one corner, both levels' netlists and parasitics read flat.
# Exit 1 where the design fails (negative slack, a net without parasitics, a check_setup item), 2 where it
# cannot be judged (a missing input, a link or read fault, a report that cannot be read)

proc fail {status reason} {
    puts "flat timing: FAIL, $reason"
    exit $status
}

foreach name {CORNER_LIB_FILES CORNER_NAME SIGNOFF_MODE FLAT_SDC TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF LANE_INSTANCES} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail 2 "$name is not set"
    }
}
foreach path [concat $::env(CORNER_LIB_FILES) [list $::env(FLAT_SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
        $::env(LANE_NETLIST) $::env(LANE_SPEF)]] {
    if {![file isfile $path]} {
        fail 2 "missing input $path"
    }
}

# a step's output is kept and shown, and any warning in it not listed as expected stops the run. The step
# runs at the top level and its error is caught inside, because the timers differ in the scope and the error
# that with_output_to_variable passes on
set expected {}
if {[info exists ::env(FLAT_EXPECTED_WARNINGS)]} {
    set expected $::env(FLAT_EXPECTED_WARNINGS)
}
proc quiet_step {what script} {
    set ::step_script $script
    with_output_to_variable ::step_output {set ::step_status [catch {uplevel #0 $::step_script} ::step_message]}
    puts -nonewline $::step_output
    if {$::step_status} {
        set reason $::step_message
        regexp -line {^(\[ERROR .*|Error.*)$} $::step_output match reason
        fail 2 "$what: $reason"
    }
    set warnings {}
    foreach line [split $::step_output "\n"] {
        if {[regexp {^\[WARNING (\S+)\]} $line match id] || [regexp {^Warning (\d+):} $line match id]} {
            if {$id ni $::expected} {
                lappend warnings $line
            }
        }
    }
    if {[llength $warnings]} {
        fail 2 "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# libraries of the corner, whose own warnings are the kit's, then the lane's module once and the top that
# instantiates it
foreach lib $::env(CORNER_LIB_FILES) {
    if {[catch {read_liberty $lib} message]} {
        fail 2 "reading $lib: $message"
    }
}
quiet_step "reading the lane's netlist" {read_verilog $::env(LANE_NETLIST)}
quiet_step "reading the top's netlist" {read_verilog $::env(TOP_NETLIST)}
quiet_step "link" {link_design tess}

# every leaf cell has a timing model, and the lanes are the netlist's own tess_lane, exactly where expected
set boxes {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $boxes]} {
    fail 2 "link: [llength $boxes] cells without a timing model, first: [lindex $boxes 0]"
}
set lanes $::env(LANE_INSTANCES)
set found {}
foreach cell [get_cells -hierarchical * -filter "ref_name == tess_lane"] {
    lappend found [get_full_name $cell]
}
if {[lsort $found] ne [lsort $lanes]} {
    fail 2 "link: tess_lane instances are [join [lsort $found] {, }], expected [join $lanes {, }]"
}
puts "linked tess: $leaves cells, lanes $lanes"

# parasitics of the top, and the lane's at each of its instances
quiet_step "reading $::env(TOP_SPEF)" {read_spef $::env(TOP_SPEF)}
foreach lane $lanes {
    quiet_step "reading $::env(LANE_SPEF) at $lane" {read_spef -path $lane $::env(LANE_SPEF)}
}

# the top's constraints, with the levels' uncertainty and derates, on the built tree
set ::clock_tree_built 1
quiet_step "constraints" {read_sdc $::env(FLAT_SDC)}
set_propagated_clock [all_clocks]

# shift holds scan_en high, and a timer may then pass no rising edge through a clock gate (ICG*), which
# leaves every register behind it unclocked. The gates' SE is held low instead, which lets the clock through
# as SE high does, at the cost of clock gating checks on ENA that shift does not need
set gate_enables {}
if {$::env(SIGNOFF_MODE) eq "shift"} {
    foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "name == SE"] {
        lappend gate_enables [get_full_name $pin]
        set_case_analysis 0 $pin
    }
    puts "clock gates with SE held low: [llength $gate_enables]"
}

# clocks, constraints and loops as the levels' own runs require them: nothing left unclocked or unconstrained
with_output_to_variable setup_report {check_setup -verbose}
puts "check_setup begin"
puts -nonewline $setup_report
puts "check_setup end"
set setup_problems {}
foreach line [split $setup_report "\n"] {
    if {[regexp {differs from constraint value of 0 on pin (\S+?)\.?$} $line match pin] &&
            [string map {\\ ""} $pin] in $gate_enables} {
        continue
    } elseif {[regexp {^Warning: There (is|are) \d+ } $line] || [regexp {^\[WARNING } $line]} {
        lappend setup_problems $line
    } elseif {[string trim $line] ne "" && ![string match "  *" $line]} {
        fail 2 "check_setup gave a line that is no item: $line"
    }
}

puts "mode $::env(SIGNOFF_MODE), corner $::env(CORNER_NAME), flat"

# nets without parasitics. A driver that reaches no pin at all, across the levels, has no wire to extract
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts -nonewline $annotation
set counts [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $annotation]
if {[llength $counts] != 6} {
    fail 2 "report_parasitic_annotation gave no two counts"
}
set drivers {}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line match name]} {
        lappend drivers $name
    }
}
if {[llength $drivers] != [lindex $counts 1] + [lindex $counts 4]} {
    fail 2 "report_parasitic_annotation lists [llength $drivers] drivers, its counts give [expr {[lindex $counts 1] + [lindex $counts 4]}]"
}
set unannotated {}
set loadless 0
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        fail 2 "report_parasitic_annotation names $name, which is no single pin or port"
    }
    # one step from a driver reaches the driver itself, its loads over the wire, and the other outputs of
    # its own cell (FAx1's CON reaches SN), which are no loads
    set loads 0
    foreach reached [get_fanout -from $pin -flat -pin_levels 1] {
        if {[get_full_name $reached] eq [get_full_name $pin]} {
            continue
        }
        if {[get_property $reached direction] in {input inout} || [get_property $reached is_port]} {
            incr loads
        }
    }
    if {$loads} {
        lappend unannotated $name
    } else {
        incr loadless
    }
}
puts "unannotated drivers with loads [llength $unannotated], without loads $loadless"
foreach name [lrange $unannotated 0 9] {
    puts "unannotated: $name"
}

# worst slack of the whole design
proc worst {kind} {
    set ::kind $kind
    with_output_to_variable text {report_worst_slack -$::kind -digits 2}
    puts -nonewline $text
    if {![regexp -line "^worst slack $kind (-?\[0-9.\]+)$" $text match slack]} {
        fail 2 "no worst slack $kind in: [string trim $text]"
    }
    return $slack
}
set setup [worst max]
set hold [worst min]
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2

# paths across each lane's edge: data into it from the top, and out of it into the top
proc level {name} {
    foreach lane $::lanes {
        if {[string first "$lane/" $name] == 0} {
            return $lane
        }
    }
    return top
}

proc boundary {lane direction kind} {
    set escaped [string map {[ \\[ ] \\]} $lane]
    set pins [get_pins -of_objects [get_cells $escaped] -filter "direction == [dict get {in input out output} $direction]"]
    set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count $::path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "boundary $kind $direction $lane: no path"
        lappend ::untimed "$kind $direction $lane"
        return
    }
    foreach path $paths {
        # each level's share of the data arrival, the wire that crosses the edge counted apart
        set points [get_property $path points]
        set first [get_property [lindex $points 0] arrival]
        set start_level [level [get_full_name [get_property [lindex $points 0] pin]]]
        set crossing ""
        set previous $first
        foreach point $points {
            set arrival [get_property $point arrival]
            if {$crossing eq "" && [level [get_full_name [get_property $point pin]]] ne $start_level} {
                set crossing [list $previous $arrival]
            }
            set previous $arrival
        }
        if {$crossing eq ""} {
            fail 2 "a path through the edge of $lane stays in $start_level"
        }
        lassign $crossing before after
        set slack [get_property $path slack]
        set line [format "slack %.2f from %s to %s (launch %.1f, start level %.1f, crossing wire %.1f, end level %.1f)" \
            $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            $first [expr {$before - $first}] [expr {$after - $before}] [expr {$previous - $after}]]
        puts "boundary $kind $direction $lane: $line"
        set key "$kind $direction"
        if {![dict exists $::worst_boundary $key] || $slack < [lindex [dict get $::worst_boundary $key] 0]} {
            dict set ::worst_boundary $key [list $slack "$lane: $line"]
        }
    }
    report_checks -through $pins -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} -digits 2
}

set path_count 3
set worst_boundary {}
set untimed {}
foreach kind {max min} {
    foreach lane $lanes {
        boundary $lane in $kind
        boundary $lane out $kind
    }
}
foreach kind {max min} {
    foreach direction {in out} {
        if {[dict exists $worst_boundary "$kind $direction"]} {
            puts "worst boundary $kind $direction [lindex [dict get $worst_boundary "$kind $direction"] 1]"
        } else {
            puts "worst boundary $kind $direction: no path"
        }
    }
}

# negative slack anywhere fails, whichever corner this is, and each fault gets a line of its own
puts "worst setup slack $setup"
puts "worst hold slack $hold"
set faults {}
if {[llength $unannotated]} {
    lappend faults "unannotated drivers with loads: [llength $unannotated], first [lindex $unannotated 0]"
}
foreach problem $setup_problems {
    lappend faults "check_setup: $problem"
}
# shift holds every scan flop on its scan input, so that an edge may carry no timed path there
if {$::env(SIGNOFF_MODE) eq "func" && [llength $untimed]} {
    lappend faults "no timed path across an edge in mode func: [join $untimed {, }]"
}
# a path across a lane's edge with negative slack always fails. SLACK_OPEN names the row of the pending list that
# holds this mode and corner, 0 where none does: negative slack that lies inside one level is then open (each
# level's own routed report lists it too), and slack that is met while listed fails
set boundary_negative 0
dict for {key entry} $worst_boundary {
    if {[lindex $entry 0] < 0} {
        set boundary_negative 1
    }
}
set slack_row [expr {[info exists ::env(SLACK_OPEN)] ? $::env(SLACK_OPEN) : ""}]
set slack_open [expr {$slack_row ni {"" 0}}]
if {$boundary_negative} {
    lappend faults "negative slack across a lane's edge"
}
if {($setup < 0 || $hold < 0) && $slack_open && !$boundary_negative} {
    puts "flat timing: open (listed in tb/pending), negative slack inside a level, setup $setup, hold $hold"
} elseif {$setup < 0 || $hold < 0} {
    lappend faults "negative slack, setup $setup, hold $hold"
} elseif {$slack_open} {
    lappend faults "slack met (setup $setup, hold $hold), but tb/pending lists it as open (row $slack_row)"
}
foreach fault $faults {
    puts "flat timing: FAIL, $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "flat timing: PASS"
