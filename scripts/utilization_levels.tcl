# usage: utilization_levels.tcl in the layout's report session, with STAGE_DB in the environment. FIGURES_FILE and
# INSTANCE_LIST name files to write this level's areas and standard cells to. BLOCK_FIGURES lists the figures of the
# hardened blocks that the level holds, which then count by their cells and taps in the whole block, and
# BASELINE_LIST an instance list of an earlier stage, against which the growth is split

proc refuse {message} {
    puts "error: $message"
    exit 2
}

if {![info exists ::env(STAGE_DB)] || $::env(STAGE_DB) eq ""} {
    refuse "STAGE_DB is not set"
}
if {![file readable $::env(STAGE_DB)]} {
    refuse "cannot read $::env(STAGE_DB)"
}
if {[catch {read_db $::env(STAGE_DB)} message]} {
    refuse "reading $::env(STAGE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    refuse "no design in $::env(STAGE_DB)"
}
set dbu [$block getDbUnitsPerMicron]
proc square_um {width height} {
    return [expr {double($width) * $height / $::dbu / $::dbu}]
}

set core [$block getCoreArea]
set core_area [square_um [$core dx] [$core dy]]
if {$core_area <= 0} {
    refuse "$::env(STAGE_DB) has no core area"
}

# block figures, keyed by the block's cell name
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
        foreach key {design stage width height cells cell_count taps} {
            if {![dict exists $figures $key]} {
                refuse "$path gives no $key"
            }
        }
        dict set blocks [dict get $figures design] $figures
    }
}

# instances by class
foreach class {cells taps fill regfiles blocks} {
    dict set count $class 0
    dict set area $class 0.0
}
set placed {}
set instances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set size [square_um [$master getWidth] [$master getHeight]]
    if {[dict exists $blocks $name]} {
        set class blocks
        set figures [dict get $blocks $name]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {abs($width - [dict get $figures width]) > 1e-3 || abs($height - [dict get $figures height]) > 1e-3} {
            refuse "$name is $width x $height um here and [dict get $figures width] x [dict get $figures height] um in its figures"
        }
        dict incr placed $name
    } elseif {[$master isBlock]} {
        set class regfiles
    } elseif {$type eq "CORE_WELLTAP"} {
        set class taps
    } elseif {$type eq "CORE_SPACER"} {
        set class fill
    } elseif {[string match CORE* $type]} {
        set class cells
        dict set instances [$inst getName] [list $name $size]
    } else {
        refuse "[$inst getName] is a $type ($name), which is not classed"
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $size}]
}
if {[dict get $count cells] == 0} {
    refuse "no standard cell in $::env(STAGE_DB)"
}
dict for {name figures} $blocks {
    if {![dict exists $placed $name]} {
        refuse "figures of $name are given, and $::env(STAGE_DB) holds no instance of it"
    }
}
set stage [file rootname [file tail $::env(STAGE_DB)]]

proc line {label count area} {
    puts [format "%-34s %9s %11.1f %8.2f%%" $label $count $area [expr {100 * $area / $::core_area}]]
}

puts "design [$block getName], stage $stage, core [format %.2f $core_area] um2"
puts [format "%-34s %9s %11s %9s" "" instances "area (um2)" "of core"]
line "standard cells" [dict get $count cells] [dict get $area cells]
line taps [dict get $count taps] [dict get $area taps]
line "register files" [dict get $count regfiles] [dict get $area regfiles]
line "hardened blocks, outline" [dict get $count blocks] [dict get $area blocks]
puts [format "%-34s %9s %11.1f" "fill and decap (left out)" [dict get $count fill] [dict get $area fill]]

if {[info exists ::env(FIGURES_FILE)] && $::env(FIGURES_FILE) ne ""} {
    set channel [open $::env(FIGURES_FILE) w]
    puts $channel [list design [$block getName] stage $stage width [expr {[[$block getDieArea] dx] / double($dbu)}] \
        height [expr {[[$block getDieArea] dy] / double($dbu)}] cells [dict get $area cells] \
        cell_count [dict get $count cells] taps [dict get $area taps] regfiles [dict get $area regfiles] core $core_area]
    close $channel
}
if {[info exists ::env(INSTANCE_LIST)] && $::env(INSTANCE_LIST) ne ""} {
    set channel [open $::env(INSTANCE_LIST) w]
    dict for {name entry} $instances {
        puts $channel [list $name {*}$entry]
    }
    close $channel
}

# growth on an earlier stage: cells added, cells resized, cells removed
if {[info exists ::env(BASELINE_LIST)] && $::env(BASELINE_LIST) ne ""} {
    if {![file readable $::env(BASELINE_LIST)]} {
        refuse "cannot read $::env(BASELINE_LIST)"
    }
    set baseline {}
    set channel [open $::env(BASELINE_LIST)]
    while {[gets $channel entry] >= 0} {
        if {[llength $entry] != 3 || ![string is double -strict [lindex $entry 2]]} {
            refuse "$::env(BASELINE_LIST): unparsed line: $entry"
        }
        dict set baseline [lindex $entry 0] [lrange $entry 1 2]
    }
    close $channel
    foreach kind {added resized removed} {
        dict set grown $kind 0
        dict set gained $kind 0.0
    }
    dict for {name entry} $instances {
        lassign $entry master size
        if {![dict exists $baseline $name]} {
            dict incr grown added
            dict set gained added [expr {[dict get $gained added] + $size}]
        } elseif {[lindex [dict get $baseline $name] 0] ne $master} {
            dict incr grown resized
            dict set gained resized [expr {[dict get $gained resized] + $size - [lindex [dict get $baseline $name] 1]}]
        }
    }
    dict for {name entry} $baseline {
        if {![dict exists $instances $name]} {
            dict incr grown removed
            dict set gained removed [expr {[dict get $gained removed] - [lindex $entry 1]}]
        }
    }
    puts "standard cells against [file tail $::env(BASELINE_LIST)]:"
    foreach kind {added resized removed} {
        line "  $kind" [dict get $grown $kind] [dict get $gained $kind]
    }
}

# the whole block: each hardened block by its cells and taps in place of its outline
if {[dict size $blocks]} {
    set cells [dict get $area cells]
    set cell_count [dict get $count cells]
    set taps [dict get $area taps]
    dict for {name figures} $blocks {
        set copies [dict get $placed $name]
        puts [format "%s: %d copies, each %d cells of %.1f um2 and %.1f um2 of taps (%s)" $name $copies \
            [dict get $figures cell_count] [dict get $figures cells] [dict get $figures taps] [dict get $figures stage]]
        set cells [expr {$cells + $copies * [dict get $figures cells]}]
        set cell_count [expr {$cell_count + $copies * [dict get $figures cell_count]}]
        set taps [expr {$taps + $copies * [dict get $figures taps]}]
    }
    set regfiles [dict get $area regfiles]
    puts "whole block, each hardened block counted by its cells:"
    line "standard cells" $cell_count $cells
    line taps "" $taps
    line "register files" [dict get $count regfiles] $regfiles
    line "cells and register files" "" [expr {$cells + $regfiles}]
    line "cells, taps and register files" "" [expr {$cells + $taps + $regfiles}]
}
