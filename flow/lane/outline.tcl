source [file join [file dirname [info script]] .. plan.tcl]

# the floorplan step resizes before any later step bars the removed cells, so bar them here
set_dont_use $::env(DONT_USE_CELLS)

# measured area, with every flop at the size of its scan twin
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set cell_area [expr {$cell_area + [plan_master_area [[$inst getMaster] getName]]}]
}
set scan_growth 0.0
foreach inst [plan_scan_flops] {
    set master [[$inst getMaster] getName]
    set scan_growth [expr {$scan_growth + [plan_master_area [plan_scan_twin $master]] - [plan_master_area $master]}]
}

# taps at the platform's 25 um in every row, with an end cap at each end
set margin $::plan_margin
set height $::env(LANE_HEIGHT)
set core_height [expr {$height - 2 * $margin}]
set rows [expr {round($core_height / 0.27)}]
proc tap_area {rows core_width} {
    return [expr {$rows * (2 + $core_width / 25.0) * [plan_master_area $::env(TAP_CELL_NAME)]}]
}

# the narrowest width on the 1.728 um grid whose core holds the measured area at the planned utilization
set grid 1.728
set utilization $::env(LANE_UTILIZATION)
if {[llength $::env(LANE_DIE_SIZE)] == 2} {
    lassign $::env(LANE_DIE_SIZE) width height
    set core_height [expr {$height - 2 * $margin}]
    set rows [expr {round($core_height / 0.27)}]
    set source "fixed"
} else {
    set width [expr {ceil(($cell_area + $scan_growth) / $utilization / $core_height / $grid) * $grid}]
    while {$cell_area + $scan_growth + [tap_area $rows [expr {$width - 2 * $margin}]] > $utilization * ($width - 2 * $margin) * $core_height} {
        set width [expr {$width + $grid}]
    }
    set source "derived from this netlist"
}
set core_width [expr {$width - 2 * $margin}]
set taps [tap_area $rows $core_width]
set total [expr {$cell_area + $scan_growth + $taps}]

puts [format "outline (%s): %.3f x %.3f um die, %.3f x %.3f um core, %d rows" $source $width $height $core_width $core_height $rows]
puts [format "measured area: cells %.1f, scan growth %.1f, taps %.1f (estimate), total %.1f um2" $cell_area $scan_growth $taps $total]
puts [format "utilization: %.2f%% of the core, planned %.0f%%" [expr {100 * $total / ($core_width * $core_height)}] [expr {100 * $utilization}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
