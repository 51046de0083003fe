# usage: openroad -no_init -exit region_report.tcl with LEF_FILES, DEF_FILE and REGIONS_FILE in the environment
source [file join [file dirname [info script]] plan.tcl]
foreach name {LEF_FILES DEF_FILE REGIONS_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 2
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# region boxes as the floorplan wrote them, each with its home units
if {[catch {plan_read_regions $::env(REGIONS_FILE)} regions]} {
    puts "error: $regions"
    exit 2
}
set lanes [lsort -integer [lmap group [lsearch -all -inline [dict keys [plan_macros]] vb*] {string range $group 2 end}]]
set homes [plan_region_homes $lanes]
foreach region [dict keys $homes] {
    if {![dict exists $regions $region]} {
        puts "error: no $region region in $::env(REGIONS_FILE)"
        exit 2
    }
}
set prefixes [concat {*}[dict values $homes]]

# a point on no box, which only the core's edge rows can give, goes to the nearest box
proc region_of {x y} {
    set best ""
    set distance ""
    dict for {region box} $::regions {
        lassign $box low_x low_y high_x high_y
        set away [expr {max(0, $low_x - $x, $x - $high_x) + max(0, $low_y - $y, $y - $high_y)}]
        if {$distance eq "" || $away < $distance} {
            set best $region
            set distance $away
        }
    }
    return $best
}

# cell area by unit and region, each cell counted where its centre lies; macros clipped to each region
set cells {}
set macros {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        dict for {region edges} $regions {
            lassign $edges low_x low_y high_x high_y
            set dx [expr {min($high_x, [plan_um [$box xMax]]) - max($low_x, [plan_um [$box xMin]])}]
            set dy [expr {min($high_y, [plan_um [$box yMax]]) - max($low_y, [plan_um [$box yMin]])}]
            if {$dx > 0 && $dy > 0} {
                dict set macros $region [expr {([dict exists $macros $region] ? [dict get $macros $region] : 0.0) + $dx * $dy}]
            }
        }
        continue
    }
    incr count
    set unit [plan_unit_of [$inst getName] $prefixes]
    set region [region_of [plan_um [expr {([$box xMin] + [$box xMax]) / 2}]] [plan_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set area [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    dict set cells $unit $region [expr {([dict exists $cells $unit $region] ? [dict get $cells $unit $region] : 0.0) + $area}]
}

puts "region report, [file tail $::env(DEF_FILE)], $count standard cells"
puts [format "%-7s %-16s %-16s %10s %10s %10s %8s" region "x (um)" "y (um)" "cells" "macros" "core" density]
dict for {region box} $regions {
    lassign $box low_x low_y high_x high_y
    set sum 0.0
    foreach unit [dict keys $cells] {
        if {[dict exists $cells $unit $region]} {
            set sum [expr {$sum + [dict get $cells $unit $region]}]
        }
    }
    set macro [expr {[dict exists $macros $region] ? [dict get $macros $region] : 0.0}]
    set area [expr {($high_x - $low_x) * ($high_y - $low_y)}]
    # a lane block covers its region whole
    set free [expr {$area - $macro}]
    set density [expr {$free > 0.01 ? [format "%.1f%%" [expr {100 * $sum / $free}]] : "-"}]
    puts [format "%-7s %7.2f-%-8.2f %7.2f-%-8.2f %10.1f %10.1f %10.1f %8s" $region $low_x $high_x $low_y $high_y \
        $sum $macro $area $density]
}

set names [dict keys $regions]
puts [format "%-30s %-6s [join [lrepeat [llength $names] %8s] { }] %9s" unit home {*}$names "at home"]
foreach unit [concat $prefixes other] {
    if {![dict exists $cells $unit]} {
        continue
    }
    set home [expr {$unit eq "other" ? "" : [lindex [dict keys [dict filter $homes script {region members} {expr {$unit in $members}}]] 0]}]
    set total 0.0
    set row {}
    foreach region $names {
        set value [expr {[dict exists $cells $unit $region] ? [dict get $cells $unit $region] : 0.0}]
        lappend row $value
        set total [expr {$total + $value}]
    }
    set share ""
    if {$home ne ""} {
        set share [format "%.1f%%" [expr {100 * [lindex $row [lsearch $names $home]] / $total}]]
    }
    puts [format "%-30s %-6s [join [lrepeat [llength $names] %8.1f] { }] %9s" $unit $home {*}$row $share]
}
