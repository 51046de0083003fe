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

# the outline is frozen with the RTL: 62% of the core on the area measured at the freeze (run syn-5),
# 2:1 with the long side east-west, rounded to rows. Later netlists are placed in it and only reported
set die_width 273.780
set die_height 136.890
set margin $::plan_margin
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

# taps at the platform's 25 um in every row, with an end cap at each end
set tap [plan_master_area $::env(TAP_CELL_NAME)]
set rows [expr {floor($core_height / 0.27)}]
set tap_area [expr {$rows * (2 + 2 * $core_height / 25.0) * $tap}]
set total [expr {$std_area + $scan_growth + $tap_area + $macro_area}]
set utilization [expr {100 * $total / ($core_width * $core_height)}]

puts [format "outline: %.3f x %.3f um die, %.3f x %.3f um core" $die_width $die_height $core_width $core_height]
puts [format "measured area: cells %.1f, scan growth %.1f, taps %.1f (estimate), macros %.1f, total %.1f um2" \
    $std_area $scan_growth $tap_area $macro_area $total]
puts [format "utilization: %.2f%% of the core, planned %.0f%%" $utilization [expr {100 * $::plan_utilization}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
