source [file join [file dirname [info script]] plan.tcl]

# the floorplan step resizes before any later step bars the removed cells, so bar them here
set_dont_use $::env(DONT_USE_CELLS)

# measured area
set std_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
}

# the scan swap after the floorplan grows every flop but the synchronizer's
set scan_growth 0.0
foreach inst [plan_scan_flops] {
    set master [$inst getMaster]
    set scan_growth [expr {$scan_growth + [plan_master_area [plan_scan_twin [$master getName]]] - [plan_master_area [$master getName]]}]
}

# taps at the platform's 25 um in every row, with an end cap at each end
set tap [plan_master_area $::env(TAP_CELL_NAME)]
set row_height ""
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        set row_height [plan_um [$site getHeight]]
    }
}
if {$row_height eq ""} {
    error "outline: no site $::env(PLACE_SITE)"
}
proc tap_area {core_height row_height tap} {
    set rows [expr {floor($core_height / $row_height)}]
    return [expr {$rows * (2 + 2 * $core_height / 25.0) * $tap}]
}

# 2:1 with the long side east-west: the fewest rows whose core holds the measured area at the planned
# utilization. The die frozen with the RTL (TESS_DIE_SIZE) is used as given, and later netlists are only reported
set margin $::plan_margin
if {[info exists ::env(TESS_DIE_SIZE)] && [llength $::env(TESS_DIE_SIZE)] == 2} {
    lassign $::env(TESS_DIE_SIZE) die_width die_height
    set source "frozen"
} else {
    set rows [expr {int(sqrt(($std_area + $scan_growth + $macro_area) / $::plan_utilization / 2) / $row_height)}]
    while 1 {
        set core_height [expr {$rows * $row_height}]
        set core_width [expr {2 * ($core_height + 2 * $margin) - 2 * $margin}]
        set need [expr {$std_area + $scan_growth + [tap_area $core_height $row_height $tap] + $macro_area}]
        if {$need <= $::plan_utilization * $core_width * $core_height} {
            break
        }
        incr rows
    }
    set die_height [expr {$core_height + 2 * $margin}]
    set die_width [expr {2 * $die_height}]
    set source "derived from this netlist, $rows rows"
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set tap_area [tap_area $core_height $row_height $tap]
set total [expr {$std_area + $scan_growth + $tap_area + $macro_area}]
set utilization [expr {100 * $total / ($core_width * $core_height)}]

puts [format "outline (%s): %.3f x %.3f um die, %.3f x %.3f um core" $source $die_width $die_height $core_width $core_height]
puts [format "measured area: cells %.1f, scan growth %.1f, taps %.1f (estimate), macros %.1f, total %.1f um2" \
    $std_area $scan_growth $tap_area $macro_area $total]
puts [format "utilization: %.2f%% of the core, planned %.0f%%" $utilization [expr {100 * $::plan_utilization}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
