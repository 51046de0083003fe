# usage: openroad -exit scripts/check_floorplan.tcl, with LEF_FILES, DEF_FILE, FLOORPLAN_LEVEL (top or lane) and the
# flow's MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and MIN_CLK_ROUTING_LAYER in the environment. FIGURES_FILE names a file
# to write the design's cell and macro areas to, and BLOCK_FIGURES lists such files of the blocks that the design
# holds, whose cells then count in the utilization in place of their outlines

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc note {message} {
    puts "  $message"
}

foreach name {LEF_FILES DEF_FILE FLOORPLAN_LEVEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 2
    }
}
foreach file [concat $::env(LEF_FILES) [list $::env(DEF_FILE)]] {
    if {![file readable $file]} {
        puts "error: cannot read $file"
        exit 2
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
    puts "error: reading $::env(DEF_FILE): $message"
    exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "error: no design in $::env(DEF_FILE)"
    exit 2
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# rules of the floorplan, common to both levels
set halo_limit 1.0
set keep_out 1.0
set signal_layers {M2 M7}
set clock_layer M4
# a lane in MX puts an M4 pin at H - y, and the M4 tracks start 3 nm off the lane period, so no height keeps a
# mirrored lane's pins on track
set macro_orients {fakeregfile_128x64 {R0 MY} tess_lane {R0}}
set lane_master tess_lane

# rules of each level
set level $::env(FLOORPLAN_LEVEL)
switch $level {
    top {
        # from the netlists' floorplan figure in the outline at 62% (61.93%) to both levels at their placers' target
        # densities (74.70%), Plan, Outline at 62%
        set utilization_window {61.0 75.0}
        set supply_layers {M1 M2 M5 M6 M7 M8 M9}
        set supply_pin_layer M9
        set pin_sides {cin_* left vout_* right ring_* top core_clk top core_rst_n top scan_* bottom}
        set pin_layers {}
    }
    lane {
        set utilization_window {}
        set supply_layers {M1 M2 M5 M6 M7 M8}
        set supply_pin_layer M8
        set pin_sides {}
        set pin_layers {INPUT {M4 M6}}
    }
    default {
        puts "error: FLOORPLAN_LEVEL is $level, not top or lane"
        exit 2
    }
}
puts "level: $level ($::env(DEF_FILE))"

# lane period in y: the least common multiple of the pitches of the horizontal layers that carry the lane's signal
# pins. The rows and M8 do not enter, because the top's rows stop at the block's halo and the top's M9 straps land
# on the block's M8 straps at any height. The lane level reads its own pins, from which its abstract is written
proc greatest_divisor {first second} {
    while {$second} {
        lassign [list $second [expr {$first % $second}]] first second
    }
    return $first
}
set lane_pin_layers {}
if {$level eq "lane"} {
    set lane_source "the design [$block getName]"
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set lane_pin_layers [[$box getTechLayer] getName] [$box getTechLayer]
                }
            }
        }
    }
} else {
    set lane_source ""
    set master [[ord::get_db] findMaster $lane_master]
    if {$master ne "NULL"} {
        set lane_source "the abstract of $lane_master"
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        dict set lane_pin_layers [[$box getTechLayer] getName] [$box getTechLayer]
                    }
                }
            }
        }
    }
}
set lane_period 0
set period_layers {}
set period_pitches {}
dict for {name layer} $lane_pin_layers {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
        lappend period_layers [list [$layer getRoutingLevel] $name [$layer getPitchY]]
    }
}
foreach entry [lsort -integer -index 0 $period_layers] {
    lassign $entry routing_level name pitch
    if {$pitch <= 0} {
        puts "error: $name carries lane pins and has no pitch in the technology"
        exit 2
    }
    set lane_period [expr {$lane_period ? $lane_period * $pitch / [greatest_divisor $lane_period $pitch] : $pitch}]
    lappend period_pitches [format "%s (%.3f um)" $name [um $pitch]]
}
if {$lane_source eq ""} {
    puts "lane period: none, since no $lane_master is in the session"
} elseif {!$lane_period} {
    puts "error: no signal pin of $lane_source lies on a horizontal routing layer, so the lane period cannot be derived"
    exit 2
} else {
    puts [format "lane period: %.3f um in y, from the pitches of %s, which carry signal pins of %s" [um $lane_period] \
        [join $period_pitches { and }] $lane_source]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline and utilization
puts "outline and utilization"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
note [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]
note [format "cells and taps %.1f um2, macros %.1f um2 (%d), utilization %.2f%%" $cell_area $macro_area [llength $macros] $utilization]
if {[info exists ::env(FIGURES_FILE)] && $::env(FIGURES_FILE) ne ""} {
    set channel [open $::env(FIGURES_FILE) w]
    puts $channel [list design [$block getName] width $die_width height $die_height cells $cell_area macros $macro_area]
    close $channel
}

# the whole block: each hardened block's cells and macros in place of its outline
if {[info exists ::env(BLOCK_FIGURES)] && $::env(BLOCK_FIGURES) ne ""} {
    foreach path $::env(BLOCK_FIGURES) {
        if {![file readable $path]} {
            puts "error: cannot read the block figures $path"
            exit 2
        }
        set channel [open $path]
        set figures [string trim [read $channel]]
        close $channel
        if {[catch {dict get $figures design} name] || [catch {dict get $figures cells}] || [catch {dict get $figures macros}]} {
            puts "error: $path holds no block figures"
            exit 2
        }
        set count 0
        foreach inst $macros {
            set master [$inst getMaster]
            if {[$master getName] eq $name} {
                incr count
                set macro_area [expr {$macro_area - [um [$master getWidth]] * [um [$master getHeight]] + [dict get $figures macros]}]
                set cell_area [expr {$cell_area + [dict get $figures cells]}]
            }
        }
        if {!$count} {
            puts "error: figures of $name are given, and $::env(DEF_FILE) holds no instance of it"
            exit 2
        }
        note [format "%d instances of %s counted as their cells and taps (%.1f um2 each) and macros (%.1f um2 each)" \
            $count $name [dict get $figures cells] [dict get $figures macros]]
    }
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    note [format "whole block: cells and taps %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area $utilization]
}
if {$level eq "top" && abs($die_width - 2 * $die_height) > 0.54} {
    fail [format "die is %.3f x %.3f um, not 2:1" $die_width $die_height]
}
# the top stacks lane blocks with no channel between them, so the next block's origin stays on the period only if
# the height is a multiple of it
if {$level eq "lane" && [$die dy] % $lane_period} {
    fail [format "die height %.3f um is not a multiple of the %.3f um period" $die_height [um $lane_period]]
}
if {[llength $utilization_window]} {
    lassign $utilization_window utilization_low utilization_high
    # UTILIZATION_OPEN names the row of the pending list that holds the miss, 0 or empty where none does: the miss is
    # then reported as open, and a band that is met while listed fails
    set utilization_row [expr {[info exists ::env(UTILIZATION_OPEN)] ? $::env(UTILIZATION_OPEN) : ""}]
    set utilization_open [expr {$utilization_row ni {"" 0}}]
    set outside [expr {$utilization < $utilization_low || $utilization > $utilization_high}]
    if {$outside && $utilization_open} {
        note [format "open (listed in the pending list): utilization %.2f%% outside %.0f to %.0f%%" $utilization \
            $utilization_low $utilization_high]
    } elseif {$outside} {
        fail [format "utilization %.2f%% outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
    } elseif {$utilization_open} {
        fail [format "utilization %.2f%% is within %.0f to %.0f%%, but the pending list holds it as open (row %s)" \
            $utilization $utilization_low $utilization_high $utilization_row]
    }
} else {
    note "utilization is bounded by the utilization check alone at this level"
}

# macros
puts "macros"
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set lanes 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_orients $master]} {
        fail "$name is a $master, which has no orientation rule"
    } elseif {[$inst getOrient] ni [dict get $macro_orients $master]} {
        fail "$name is in [$inst getOrient], not in [join [dict get $macro_orients $master] { or }]"
    }
    if {$master eq $lane_master} {
        incr lanes
        if {([$box yMin] - [$die yMin]) % $lane_period} {
            fail [format "%s has its origin at y = %.3f um, off the %.3f um period" $name \
                [um [expr {[$box yMin] - [$die yMin]}]] [um $lane_period]]
        }
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    # flush where it touches an edge: never closer to an edge than a halo without meeting it
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
            [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > 0 && [um $gap] < $keep_out} {
            fail [format "%s stands %.3f um off a core edge" $name [um $gap]]
        }
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            if {[um $side] > $halo_limit} {
                fail [format "%s has a halo of %.3f um" $name [um $side]]
            }
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
note "[llength $macros] macros checked, $lanes of them lane blocks"

# keep-outs
puts "keep-outs"
set margin [expr {round($keep_out * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $margin && [$keep xMin] - $margin < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $margin && [$keep yMin] - $margin < [$box yMax]} {
            if {$intruders < 10} {
                fail "[$inst getName] lies within $keep_out um of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells in keep-outs"
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}
note "$intruders cells in keep-outs, $unplaced unplaced"

# pins
puts "pins"
proc pin_side {box} {
    global die
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides left }
    if {[$box xMax] >= [$die xMax]} { lappend sides right }
    if {[$box yMin] <= [$die yMin]} { lappend sides bottom }
    if {[$box yMax] >= [$die yMax]} { lappend sides top }
    return $sides
}
set low_layer [lindex $signal_layers 0]
set high_layer [lindex $signal_layers 1]
set low [[$tech findLayer $low_layer] getRoutingLevel]
set high [[$tech findLayer $high_layer] getRoutingLevel]
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set wanted ""
    if {$level eq "lane"} {
        set wanted [expr {$direction eq "INPUT" ? "left" : $direction eq "OUTPUT" ? "right" : ""}]
    }
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        fail "pin $name has no side in the plan"
        continue
    }
    set allowed {}
    if {[dict exists $pin_layers $direction]} {
        set allowed [dict get $pin_layers $direction]
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name has no shape"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set sides [pin_side $box]
            if {$wanted ni $sides} {
                fail "pin $name lies on [expr {$sides eq {} ? {no edge} : $sides}], not on $wanted"
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
                fail "pin $name is on [$layer getName]"
            } elseif {[llength $allowed] && [$layer getName] ni $allowed} {
                fail "pin $name is on [$layer getName], not on [join $allowed { or }]"
            }
            # north and south pins stay clear of macros that touch their edge
            if {$wanted in {top bottom} && $wanted in $sides} {
                foreach macro $macros {
                    set keep [$macro getBBox]
                    set touches [expr {$wanted eq "top" ? [$keep yMax] >= [$core yMax] : [$keep yMin] <= [$core yMin]}]
                    if {$touches && [$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]} {
                        fail "pin $name lies over [$macro getName]"
                    }
                }
            }
        }
    }
    incr checked
}
note "$checked signal pins checked"

# routing layers
puts "routing layers"
foreach {name value} [list MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) \
        MIN_CLK_ROUTING_LAYER $::env(MIN_CLK_ROUTING_LAYER)] {
    note "$name = $value"
}
if {$::env(MIN_ROUTING_LAYER) ne $low_layer || $::env(MAX_ROUTING_LAYER) ne $high_layer} {
    fail "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not $low_layer to $high_layer"
}
if {$::env(MIN_CLK_ROUTING_LAYER) ne $clock_layer} {
    fail "the clock routes from $::env(MIN_CLK_ROUTING_LAYER), not $clock_layer"
}
set above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    # a segment is two points in a row on one layer; vias down to the cells' M1 pins are no wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]} {
            continue
        }
        if {$step == $::odb::dbWireDecoder_POINT && $previous == $::odb::dbWireDecoder_POINT} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $high || [$layer getRoutingLevel] < $low} {
                incr above
            }
        }
        set previous $step
    }
}
if {$above} {
    fail "$above signal wire segments lie outside $low_layer to $high_layer"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fail "no net $supply"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            # fill patches at via stacks meet the cut layers' minimum area and are no straps
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $layers $layer]} {
            fail "$supply has no straps or rails on $layer"
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni $supply_layers} {
            fail "$supply has shapes on $layer"
        }
    }
    set pin_layers_found {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set pin_layers_found [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $pin_layers_found] ne [list $supply_pin_layer]} {
        fail "$supply has its pins on [expr {[dict size $pin_layers_found] ? [lsort [dict keys $pin_layers_found]] : {no layer}}], not on $supply_pin_layer alone"
    }
    note "$supply on [lsort [dict keys $layers]], pins on [lsort [dict keys $pin_layers_found]]"
}

# scan flops
puts "scan flops"
# SE reaches the port scan_en through buffers and an even number of inverters:
# the number of inversions on the way, or -1 where it reaches something else
set reached {}
proc scan_enable_inversions {net} {
    global reached
    set trail {}
    set result -1
    while {$net ne "NULL" && [llength $trail] <= 64} {
        if {[dict exists $reached $net]} {
            set result [dict get $reached $net]
            break
        }
        if {"scan_en" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            set result 0
            break
        }
        set source NULL
        set inverting 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set cell [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV)} $cell kind]} {
                    set source [[[$iterm getInst] findITerm A] getNet]
                    set inverting [expr {$kind ne "BUF"}]
                }
            }
        }
        lappend trail $net $inverting
        set net $source
    }
    foreach {inverting passed} [lreverse $trail] {
        if {$result >= 0} {
            set result [expr {$result + $inverting}]
        }
        dict set reached $passed $result
    }
    return $result
}
set plain 0
set off_enable 0
set scan 0
set synchronizer 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
        if {[string match u_reset_sync.* [$inst getName]]} {
            incr synchronizer
        } else {
            incr plain
            if {$plain <= 10} {
                fail "[$inst getName] is a plain $master"
            }
        }
    } elseif {[string match SDFH* $master]} {
        incr scan
        set inversions [scan_enable_inversions [[$inst findITerm SE] getNet]]
        if {$inversions < 0 || $inversions % 2} {
            incr off_enable
            if {$off_enable <= 10} {
                fail "[$inst getName] has SE off scan_en"
            }
        }
    }
}
if {$plain > 10} {
    fail "[expr {$plain - 10}] more plain flops"
}
if {$off_enable > 10} {
    fail "[expr {$off_enable - 10}] more scan flops with SE off scan_en"
}
if {$scan == 0} {
    fail "no scan flop"
}
note "$scan scan flops, $plain plain flops, $synchronizer synchronizer flops"

puts "floorplan check: [expr {$failures ? {FAIL} : {PASS}}] ($failures failures)"
exit [expr {$failures ? 1 : 0}]
