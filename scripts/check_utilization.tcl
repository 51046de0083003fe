# usage: openroad -exit scripts/check_utilization.tcl, with LEF_FILES, DEF_FILE and UTILIZATION_MAX (percent of
# the core) in the environment, and optionally UTILIZATION_PLANNED and FREE_UTILIZATION_MAX (percent of the free area)

proc refuse {message} {
    puts "error: $message"
    exit 2
}

foreach name {LEF_FILES DEF_FILE UTILIZATION_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        refuse "$name is not set"
    }
}
set bounds {}
foreach name {UTILIZATION_MAX UTILIZATION_PLANNED FREE_UTILIZATION_MAX} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        if {![string is double -strict $::env($name)] || $::env($name) <= 0 || $::env($name) > 100} {
            refuse "$name is $::env($name), not a percentage"
        }
        dict set bounds $name $::env($name)
    }
}

foreach lef $::env(LEF_FILES) {
    if {![file readable $lef]} {
        refuse "cannot read $lef"
    }
    if {[catch {read_lef $lef} message]} {
        refuse "reading $lef: $message"
    }
}
if {![file readable $::env(DEF_FILE)]} {
    refuse "cannot read $::env(DEF_FILE)"
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
    refuse "reading $::env(DEF_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    refuse "no design in $::env(DEF_FILE)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc square_um {value} {
    global dbu
    return [expr {double($value) / $dbu / $dbu}]
}

# core and rows
set core [$block getCoreArea]
set core_area [square_um [expr {[$core dx] * [$core dy]}]]
if {$core_area <= 0} {
    refuse "$::env(DEF_FILE) has no core area (no rows)"
}
set rows [$block getRows]
if {![llength $rows]} {
    refuse "$::env(DEF_FILE) has no rows"
}

# instances by class
set classes {cells taps macros fill}
foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set class macros
        lappend macro_boxes [$inst getBBox]
    } elseif {$type eq "CORE_WELLTAP"} {
        set class taps
    } elseif {$type eq "CORE_SPACER"} {
        set class fill
    } elseif {[string match CORE* $type]} {
        set class cells
    } else {
        refuse "[$inst getName] is a $type ([$master getName]), which the check does not class"
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [square_um [expr {[$master getWidth] * [$master getHeight]}]]}]
}
if {[dict get $count cells] == 0} {
    refuse "no standard cell in $::env(DEF_FILE)"
}

# free area, the row sites that no macro covers less the taps
set row_area 0.0
foreach row $rows {
    set box [$row getBBox]
    set xl [expr {max([$box xMin], [$core xMin])}]
    set yl [expr {max([$box yMin], [$core yMin])}]
    set xh [expr {min([$box xMax], [$core xMax])}]
    set yh [expr {min([$box yMax], [$core yMax])}]
    if {$xh <= $xl || $yh <= $yl} {
        continue
    }
    set covered 0
    foreach macro $macro_boxes {
        set width [expr {min($xh, [$macro xMax]) - max($xl, [$macro xMin])}]
        set height [expr {min($yh, [$macro yMax]) - max($yl, [$macro yMin])}]
        if {$width > 0 && $height > 0} {
            incr covered [expr {$width * $height}]
        }
    }
    set row_area [expr {$row_area + [square_um [expr {($xh - $xl) * ($yh - $yl) - $covered}]]}]
}
set free_area [expr {$row_area - [dict get $area taps]}]
if {$free_area <= 0} {
    refuse "no free row area in $::env(DEF_FILE)"
}

# table
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100 * $used / $core_area}]
set free_utilization [expr {100 * [dict get $area cells] / $free_area}]
puts "design: $::env(DEF_FILE)"
puts [format "%-30s %9s %12s %9s %9s" "" instances "area (um2)" "of core" "of free"]
puts [format "%-30s %9d %12.2f %8.2f%% %8.2f%%" "standard cells" [dict get $count cells] [dict get $area cells] \
    [expr {100 * [dict get $area cells] / $core_area}] $free_utilization]
puts [format "%-30s %9d %12.2f %8.2f%%" taps [dict get $count taps] [dict get $area taps] \
    [expr {100 * [dict get $area taps] / $core_area}]]
puts [format "%-30s %9d %12.2f %8.2f%%" macros [dict get $count macros] [dict get $area macros] \
    [expr {100 * [dict get $area macros] / $core_area}]]
puts [format "%-30s %9s %12.2f %8.2f%%" "cells, taps and macros" "" $used $utilization]
puts [format "%-30s %9d %12.2f" "fill and decap (left out)" [dict get $count fill] [dict get $area fill]]
puts [format "%-30s %9s %12.2f" core "" $core_area]
puts [format "%-30s %9s %12.2f" "free (rows less macros, taps)" "" $free_area]

# bounds
set failures 0
if {[dict exists $bounds UTILIZATION_PLANNED]} {
    puts [format "planned at floorplan: %.2f%%, now %+.2f points" [dict get $bounds UTILIZATION_PLANNED] \
        [expr {$utilization - [dict get $bounds UTILIZATION_PLANNED]}]]
}
set limit [dict get $bounds UTILIZATION_MAX]
if {$utilization > $limit} {
    puts [format "FAIL: utilization %.2f%% of the core above %g%%" $utilization $limit]
    incr failures
} else {
    puts [format "utilization %.2f%% of the core, limit %g%%" $utilization $limit]
}
if {[dict exists $bounds FREE_UTILIZATION_MAX]} {
    set limit [dict get $bounds FREE_UTILIZATION_MAX]
    if {$free_utilization > $limit} {
        puts [format "FAIL: standard cells fill %.2f%% of the free area, above %g%%" $free_utilization $limit]
        incr failures
    } else {
        puts [format "standard cells fill %.2f%% of the free area, limit %g%%" $free_utilization $limit]
    }
} else {
    puts "free area: no limit given, reported only"
}

puts "utilization check: [expr {$failures ? {FAIL} : {PASS}}] ($failures failures)"
exit [expr {$failures ? 1 : 0}]
