foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics extracted
    set ::clock_tree_built 1
    read_sdc $::env(LANE_SDC)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
    read_sdc $::env(LANE_SDC)
}

source [file join [file dirname [info script]] boundary.tcl]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set west [[$block getDieArea] xMin]
puts "boundary registers of $::env(STAGE_DB), corner $::env(CORNER_NAME), parasitics $parasitics"

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# each register and the block pin behind its data input
set rows {}
set misnamed 0
foreach group $::boundary_groups {
    set registers [boundary_registers $block $group]
    if {![llength $registers]} {
        puts "error: no register found behind the $group pins"
        exit 1
    }
    foreach register $registers {
        lassign $register bterm inst cells
        set name [string map {\\ ""} [$inst getName]]
        if {![string match "${group}_q*" $name]} {
            puts "register of another name: [$bterm getName] reaches $name"
            incr misnamed
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        lappend rows [list $group $name [$bterm getName] [expr {$x / $microns}] [expr {$y / $microns}] \
            [expr {($x - $west) / $microns}] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $microns}] $cells]
    }
}
puts "registers found: [llength $rows], of another name than their pin's: $misnamed"

# edge is the distance from the west edge, pin the Manhattan distance from the data pin, and cells the buffers and
# inverters between them
puts "\nsummary by group (um)"
puts [format "%-14s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" group count "edge min" "median" "max" \
    "<=10" "<=20" "pin med" "pin max" "cells" "max"]
foreach group $::boundary_groups {
    set edges {}
    set pins {}
    set cells {}
    foreach row $rows {
        if {[lindex $row 0] eq $group} {
            lappend edges [lindex $row 5]
            lappend pins [lindex $row 6]
            lappend cells [lindex $row 7]
        }
    }
    set near 0
    set close 0
    foreach edge $edges {
        if {$edge <= 10} {
            incr near
        }
        if {$edge <= 20} {
            incr close
        }
    }
    puts [format "%-14s %6d %8.2f %8.2f %8.2f %8d %8d %8.2f %8.2f %8.2f %8d" $group [llength $edges] \
        [tcl::mathfunc::min {*}$edges] [median $edges] [tcl::mathfunc::max {*}$edges] $near $close \
        [median $pins] [tcl::mathfunc::max {*}$pins] [expr {[tcl::mathop::+ {*}$cells] / double([llength $cells])}] \
        [tcl::mathfunc::max {*}$cells]]
}

# input paths at the corner, worst first, setup then hold
proc path_table {ports check count} {
    set paths [find_timing_paths -from $ports -path_delay $check -group_path_count $count -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "error: no $check path from the boundary pins"
        exit 1
    }
    puts "\nworst $count $check paths from the boundary pins (ps; delay from the pin to the register's input)"
    puts [format "%-18s %-34s %8s %8s %6s" pin endpoint slack delay cells]
    set delays {}
    foreach path $paths {
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        lappend delays $delay
        puts [format "%-18s %-34s %8.1f %8.1f %6d" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack] $delay \
            [expr {([llength $points] - 2) / 2}]]
    }
    puts [format "%s paths: worst slack %.1f ps, delay pin to register %.1f to %.1f ps over %d paths" $check \
        [get_property [lindex $paths 0] slack] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
        [llength $delays]]
}

set ports [get_ports $::boundary_ports]
path_table $ports max $::env(BOUNDARY_PATHS)
path_table $ports min $::env(BOUNDARY_PATHS)
report_checks -from $ports -path_delay max -format full_clock_expanded
report_checks -from $ports -path_delay min -format full_clock_expanded

# every register with its own setup path from the pin
puts "\nregisters (um, ps)"
puts [format "%-14s %-34s %-18s %9s %9s %9s %9s %6s %8s %8s" group register pin x y edge "to pin" cells slack delay]
foreach row [lsort -real -decreasing -index 5 $rows] {
    set name [lindex $row 1]
    set path [lindex [find_timing_paths -from [get_ports [lindex $row 2]] -to [get_pins $name/D] -path_delay max] 0]
    if {$path eq ""} {
        puts "error: no setup path from [lindex $row 2] to $name/D"
        exit 1
    }
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts [format "%-14s %-34s %-18s %9.3f %9.3f %9.2f %9.2f %6d %8.1f %8.1f" {*}$row [get_property $path slack] $delay]
}
