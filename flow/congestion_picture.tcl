# usage: openroad -gui -exit congestion_picture.tcl with LEF_FILES, DEF_FILE, REGIONS_FILE, HEATMAP_FILE and
# IMAGE_FILE in the environment
source [file join [file dirname [info script]] plan.tcl]
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# routing demand estimated from the placed nets' boxes, on a 2 um grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap RUDY GridX 2
gui::set_heatmap RUDY GridY 2
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::dump_heatmap RUDY $::env(HEATMAP_FILE)

# demand by region and at the two crossings that carry most: the broadcast from the front into the lane bands,
# 20 um either side of their edge, and the back, where the drain gathers every lane's banks
set regions [plan_read_regions $::env(REGIONS_FILE)]
lassign [dict get $regions front] core_x core_y front_end core_top
lassign [dict get $regions back] back_start
dict set regions broadcast [list [expr {$front_end - 20}] $core_y [expr {$front_end + 20}] $core_top]
set file [open $::env(HEATMAP_FILE)]
gets $file
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {plan_um $value}]
    }
}
# grid cells over macros are left out
set cells {}
while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set covered 0
    foreach macro $macros {
        lassign $macro low_x low_y high_x high_y
        if {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend cells [list $x $y $value]
    }
}
close $file
puts [format "%-10s %10s %10s %10s" window "mean (%)" "90th (%)" "over 80%"]
dict for {window box} $regions {
    lassign $box low_x low_y high_x high_y
    set values {}
    set over 0
    foreach cell $cells {
        lassign $cell x y value
        if {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y} {
            lappend values $value
            if {$value > 80} {
                incr over
            }
        }
    }
    if {![llength $values]} {
        puts [format "%-10s %s" $window "every grid cell lies over a block"]
        continue
    }
    set values [lsort -real $values]
    puts [format "%-10s %10.1f %10.1f %9.1f%%" $window [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]] [expr {100.0 * $over / [llength $values]}]]
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / double($width)}] -area $area $::env(IMAGE_FILE)
