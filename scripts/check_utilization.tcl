# usage: openroad -exit scripts/check_utilization.tcl, with LEF_FILES, DEF_FILE and UTILIZATION_MAX (percent of
# the core) in the environment, and optionally UTILIZATION_PLANNED and FREE_UTILIZATION_MAX (percent of the free area).
# FIGURES_FILE names a file to write this design's areas to, and BLOCK_FIGURES lists such files of hardened blocks
# that the design holds, whose cells then count inside their blocks for the whole design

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

# areas of each hardened block, from the block's own run
set blocks {}
if {[info exists ::env(BLOCK_FIGURES)]} {
    foreach path $::env(BLOCK_FIGURES) {
        if {![file readable $path]} {
            refuse "cannot read the block figures $path"
        }
        set channel [open $path]
        set figures [string trim [read $channel]]
        close $channel
        if {[catch {dict size $figures}]} {
            refuse "$path holds no block figures"
        }
        foreach key {design width height cells taps macros free} {
            if {![dict exists $figures $key]} {
                refuse "$path gives no $key"
            }
        }
        dict set blocks [dict get $figures design] $figures
    }
}

# instances of each block in the design, which must have the block's size
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $blocks $name]} {
        set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        set built [list [dict get $blocks $name width] [dict get $blocks $name height]]
        if {abs([lindex $size 0] - [lindex $built 0]) > 1e-3 || abs([lindex $size 1] - [lindex $built 1]) > 1e-3} {
            refuse "$name is [join $size { x }] um in this design and [join $built { x }] um in its figures"
        }
        dict incr placed $name
    }
}
dict for {name figures} $blocks {
    if {![dict exists $placed $name]} {
        refuse "figures of $name are given, and $::env(DEF_FILE) holds no instance of it"
    }
}

proc row {label count area core free} {
    set line [format "%-30s %9s %12.2f" $label $count $area]
    if {$core ne ""} {
        append line [format " %8.2f%%" [expr {100 * $area / $core}]]
    }
    if {$free ne ""} {
        append line [format " %8.2f%%" [expr {100 * $area / $free}]]
    }
    puts $line
}

# table of this design, blocks as macros
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100 * $used / $core_area}]
set free_utilization [expr {100 * [dict get $area cells] / $free_area}]
puts "design: $::env(DEF_FILE)"
puts [format "%-30s %9s %12s %9s %9s" "" instances "area (um2)" "of core" "of free"]
row "standard cells" [dict get $count cells] [dict get $area cells] $core_area $free_area
row taps [dict get $count taps] [dict get $area taps] $core_area ""
row macros [dict get $count macros] [dict get $area macros] $core_area ""
row "cells, taps and macros" "" $used $core_area ""
row "fill and decap (left out)" [dict get $count fill] [dict get $area fill] "" ""
row core "" $core_area "" ""
row "free (rows less macros, taps)" "" $free_area "" ""

if {[info exists ::env(FIGURES_FILE)] && $::env(FIGURES_FILE) ne ""} {
    set channel [open $::env(FIGURES_FILE) w]
    puts $channel [list design [$block getName] width [expr {[[$block getDieArea] dx] / double($dbu)}] \
        height [expr {[[$block getDieArea] dy] / double($dbu)}] cells [dict get $area cells] taps [dict get $area taps] \
        macros [dict get $area macros] free $free_area]
    close $channel
}

# the whole design: each block's cells, taps and macros in place of its outline, and its free area added
if {[dict size $blocks]} {
    set cells [dict get $area cells]
    set taps [dict get $area taps]
    set macros [dict get $area macros]
    set free $free_area
    dict for {name figures} $blocks {
        set instances [dict get $placed $name]
        set master [[ord::get_db] findMaster $name]
        set outline [square_um [expr {[$master getWidth] * [$master getHeight]}]]
        puts [format "%s: %d instances of %.2f um2, each with %.2f um2 of cells, %.2f of taps and %.2f of macros" $name \
            $instances $outline [dict get $figures cells] [dict get $figures taps] [dict get $figures macros]]
        set cells [expr {$cells + $instances * [dict get $figures cells]}]
        set taps [expr {$taps + $instances * [dict get $figures taps]}]
        set macros [expr {$macros - $instances * $outline + $instances * [dict get $figures macros]}]
        set free [expr {$free + $instances * [dict get $figures free]}]
    }
    set used [expr {$cells + $taps + $macros}]
    set utilization [expr {100 * $used / $core_area}]
    set free_utilization [expr {100 * $cells / $free}]
    puts "whole block, each block's cells counted inside it:"
    row "standard cells" "" $cells $core_area $free
    row taps "" $taps $core_area ""
    row macros "" $macros $core_area ""
    row "cells, taps and macros" "" $used $core_area ""
    row "free (rows less macros, taps)" "" $free "" ""
}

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
