# usage: openroad -gui -exit unit_picture.tcl with LEF_FILES, DEF_FILE and IMAGE_FILE in the environment
source [file join [file dirname [info script]] plan.tcl]
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# unit groups in highlight order, each with the instance paths it covers; lanes take three colours in turn
set lanes [lsort -integer [lmap group [lsearch -all -inline [dict keys [plan_macros]] vb*] {string range $group 2 end}]]
set lane_groups {}
foreach lane $lanes {
    dict lappend lane_groups [expr {$lane % 3}] g_lane\[$lane\].u_lane
}
set lane_label [expr {[llength $lanes] > 3 ? {lanes %d and %d} : {lane %d}}]
set groups [list \
    "intake and coefficients" {u_intake u_curve_buffer u_coefficient_unit u_coefficient_queue} \
    "segment counter" {u_segment_counter} \
    "configuration and ring" {u_config u_ring_node} \
    "scheduler" {u_scheduler} \
    [format $lane_label 0 3] [dict get $lane_groups 0] \
    "vertex buffer and drain" [concat [lmap lane $lanes {string cat g_lane\[$lane\].u_vertex_buffer}] u_drain]]
foreach colour {1 2} {
    if {[dict exists $lane_groups $colour]} {
        lappend groups "lane $colour" [dict get $lane_groups $colour]
    }
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

set index 0
set group_of_prefix {}
foreach {label prefixes} $groups {
    foreach prefix $prefixes {
        dict set group_of_prefix $prefix $index
    }
    incr index
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set unit [plan_unit_of [$inst getName] [dict keys $group_of_prefix]]
    if {$unit ne "other"} {
        gui::highlight_inst [$inst getName] [dict get $group_of_prefix $unit]
    }
}

# legend in a strip under the die. The GUI draws highlight groups 0 to 7 in these colours, which it does not
# report, so the list must follow it
set colours {green yellow cyan magenta red dark_green dark_magenta blue}
set die [[ord::get_db_block] getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] left bottom right top
set strip 12.0
set index 0
foreach {label prefixes} $groups colour [lrange $colours 0 [expr {[llength $groups] / 2 - 1}]] {
    set x [expr {$left + 2 + ($index % 4) * ($right - $left) / 4.0}]
    set y [expr {$bottom - 3.5 - 5 * ($index / 4)}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 14 $label
    incr index
}

# region edges inside the core as the floorplan wrote them, where given
if {[info exists ::env(REGIONS_FILE)] && [file exists $::env(REGIONS_FILE)]} {
    set regions [plan_read_regions $::env(REGIONS_FILE)]
    lassign [dict get $regions front] core_x core_y
    dict for {region box} $regions {
        lassign $box low_x low_y high_x high_y
        if {$low_x > $core_x} {
            gui::add_ruler $low_x $low_y $low_x $high_y $region "" 0
        }
        if {$low_y > $core_y} {
            gui::add_ruler $low_x $low_y $high_x $low_y " " "" 0
        }
    }
}

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
set area [list $left [expr {$bottom - $strip}] $right $top]
save_image -resolution [expr {($right - $left) / double($width)}] -area $area $::env(IMAGE_FILE)
