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

# region edges as the floorplan wrote them
set regions {}
set file [open $::env(REGIONS_FILE)]
while {[gets $file line] >= 0} {
    if {[llength $line] == 3} {
        dict set regions [lindex $line 0] [lrange $line 1 2]
    }
}
close $file
foreach region {front lanes back} {
    if {![dict exists $regions $region]} {
        puts "error: no $region region in $::env(REGIONS_FILE)"
        exit 2
    }
}
set core [$block getCoreArea]
set y0 [plan_um [$core yMin]]
set y1 [plan_um [$core yMax]]

proc region_of {x} {
    dict for {region edges} $::regions {
        lassign $edges low high
        if {$x >= $low && $x < $high} {
            return $region
        }
    }
    return [expr {$x < [lindex [dict get $::regions front] 0] ? "front" : "back"}]
}

# units by region, and cells under none (repair, hold and clock buffers, top-level glue) as "other"
set lanes [lsort -integer [lmap group [lsearch -all -inline [dict keys [plan_macros]] vb*] {string range $group 2 end}]]
set units [plan_region_units $lanes]
set prefixes [concat {*}[dict values $units]]

# cell area by unit and region, each cell counted where its centre lies; macros clipped to each region
set cells {}
set macros {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        dict for {region edges} $regions {
            lassign $edges low high
            set overlap [expr {min($high, [plan_um [$box xMax]]) - max($low, [plan_um [$box xMin]])}]
            if {$overlap > 0} {
                set before [expr {[dict exists $macros $region] ? [dict get $macros $region] : 0.0}]
                dict set macros $region [expr {$before + $overlap * [plan_um [$box getDY]]}]
            }
        }
        continue
    }
    incr count
    set unit [plan_unit_of [$inst getName] $prefixes]
    set region [region_of [plan_um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    set area [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    dict set cells $unit $region [expr {([dict exists $cells $unit $region] ? [dict get $cells $unit $region] : 0.0) + $area}]
}

puts "region report, [file tail $::env(DEF_FILE)], $count standard cells"
puts [format "%-7s %-16s %10s %10s %10s %8s" region "x (um)" "cells" "macros" "core" density]
foreach region {front lanes back} {
    lassign [dict get $regions $region] low high
    set sum 0.0
    foreach unit [dict keys $cells] {
        if {[dict exists $cells $unit $region]} {
            set sum [expr {$sum + [dict get $cells $unit $region]}]
        }
    }
    set macro [expr {[dict exists $macros $region] ? [dict get $macros $region] : 0.0}]
    set area [expr {($high - $low) * ($y1 - $y0)}]
    puts [format "%-7s %7.2f-%-8.2f %10.1f %10.1f %10.1f %7.1f%%" $region $low $high $sum $macro $area [expr {100 * $sum / ($area - $macro)}]]
}

puts [format "%-30s %-6s %10s %10s %10s %9s" unit home front lanes back "at home"]
foreach unit [concat $prefixes other] {
    if {![dict exists $cells $unit]} {
        continue
    }
    set home [expr {$unit eq "other" ? "" : [lindex [dict keys [dict filter $units script {region members} {expr {$unit in $members}}]] 0]}]
    set total 0.0
    set row {}
    foreach region {front lanes back} {
        set value [expr {[dict exists $cells $unit $region] ? [dict get $cells $unit $region] : 0.0}]
        lappend row $value
        set total [expr {$total + $value}]
    }
    set share ""
    if {$home ne ""} {
        set share [format "%.1f%%" [expr {100 * [lindex $row [lsearch {front lanes back} $home]] / $total}]]
    }
    puts [format "%-30s %-6s %10.1f %10.1f %10.1f %9s" $unit $home {*}$row $share]
}
