# sizes and queries shared by the floorplan hooks

set ::plan_utilization 0.62
set ::plan_density 0.65
set ::plan_halo 1.0
set ::plan_margin 1.08
# every macro input needs about 50 ps of hold at each corner, which takes up to five BUFx2 in the channel
set ::plan_hold_buffers 5
set ::plan_channel_flop SDFHx1_ASAP7_75t_L
set ::plan_channel_buffer BUFx2_ASAP7_75t_L
set ::plan_scan_exclude {u_reset_sync.*}

proc plan_um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc plan_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc plan_master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "plan: no master $name"
    }
    return [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
}

# scan twin of a plain flop, empty for any other master
proc plan_scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc plan_scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plan_scan_twin [[$inst getMaster] getName]] eq ""} {
            continue
        }
        if {[string match $::plan_scan_exclude [$inst getName]]} {
            continue
        }
        lappend flops $inst
    }
    return $flops
}

# the path prefix an instance lies under, compared as plain text without the name's escapes, or "other"
proc plan_unit_of {name prefixes} {
    set name [string map {\\ ""} $name]
    foreach prefix $prefixes {
        if {$name eq $prefix || [string first $prefix. $name] == 0} {
            return $prefix
        }
    }
    return other
}

# standard-cell area in um2 under each path prefix, plus "other" for cells under none. With scan set, flops
# count at their scan twin's area, which they take after the floorplan
proc plan_unit_areas {prefixes {scan 0}} {
    set areas [dict create other 0.0]
    foreach prefix $prefixes {
        dict set areas $prefix 0.0
    }
    set sizes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set master_name [$master getName]
        set twin [plan_scan_twin $master_name]
        if {$scan && $twin ne "" && ![string match $::plan_scan_exclude [$inst getName]]} {
            set master_name $twin
        }
        if {![dict exists $sizes $master_name]} {
            dict set sizes $master_name [plan_master_area $master_name]
        }
        set unit [plan_unit_of [$inst getName] $prefixes]
        dict set areas $unit [expr {[dict get $areas $unit] + [dict get $sizes $master_name]}]
    }
    return $areas
}

proc plan_unit_area {prefix} {
    return [dict get [plan_unit_areas [list $prefix]] $prefix]
}

# macros by group: cb0 cb1 (curve buffer banks), cq0 cq1 (coefficient queue banks),
# vb0 vb1 .. (vertex buffers of each lane), each ordered by column or bank
proc plan_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^u_curve_buffer\.g_bank\[([0-9]+)\]\.g_column\[([0-9]+)\]} $name -> bank index]} {
            dict lappend found cb$bank [list $index $inst]
        } elseif {[regexp {^u_coefficient_queue\.g_bank\[([0-9]+)\]\.g_column\[([0-9]+)\]} $name -> bank index]} {
            dict lappend found cq$bank [list $index $inst]
        } elseif {[regexp {^g_lane\[([0-9]+)\]\.u_vertex_buffer\.g_bank\[([0-9]+)\]} $name -> lane index]} {
            dict lappend found vb$lane [list $index $inst]
        } else {
            error "plan: macro $name belongs to no region"
        }
    }
    set groups {}
    foreach group [lsort [dict keys $found]] {
        dict set groups $group [lmap entry [lsort -integer -index 0 [dict get $found $group]] {lindex $entry 1}]
    }
    return $groups
}

# macro inputs that registers drive, leaving out clocks and tied pins
proc plan_register_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
                set tied 1
            }
        }
        if {[string match -nocase *clk* [[$iterm getMTerm] getName]] || $tied} {
            continue
        }
        incr count
    }
    return $count
}

# width of the pin channel of a facing pair, which holds the write data, address and enable registers and their hold buffers
proc plan_channel {left right} {
    set pins [expr {[plan_register_pins $left] + [plan_register_pins $right]}]
    set per_pin [expr {[plan_master_area $::plan_channel_flop] + $::plan_hold_buffers * [plan_master_area $::plan_channel_buffer]}]
    set height [plan_um [[$left getMaster] getHeight]]
    set width [expr {$pins * $per_pin / ($::plan_density * $height) + 2 * $::plan_halo}]
    set site [plan_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
    return [expr {ceil($width / $site) * $site}]
}

# the nearest height at or beyond y (um), stepping by rows in direction dir (1 up, -1 down), at which the
# macro's M4 pins lie on M4 tracks. Off-track pins have no router access point
proc plan_track_y {master y dir} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set tracks [$grid getGridY]
    set offset [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $offset}]
    set pin_y ""
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4" && $pin_y eq ""} {
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    if {$pin_y eq ""} {
        error "plan: [$master getName] has no M4 pin"
    }
    set row [[lindex [$block getRows] 0] getSite]
    set row_height [$row getHeight]
    set base [[$block getCoreArea] yMin]
    set start [expr {$base + $dir * int(ceil($dir * ([plan_dbu $y] - $base) / double($row_height))) * $row_height}]
    # a macro off the edge leaves at least a halo there, so that no sliver of rows too thin to use remains
    set wanted [plan_dbu $y]
    for {set step 0} {$step < 64} {incr step} {
        set candidate [expr {$start + $dir * $step * $row_height}]
        set gap [expr {abs($candidate - $wanted)}]
        if {$gap != 0 && $gap < [plan_dbu $::plan_halo]} {
            continue
        }
        if {($candidate + $pin_y - $offset) % $pitch == 0} {
            return [plan_um $candidate]
        }
    }
    error "plan: no row near $y um puts [$master getName] pins on M4 tracks"
}

# the nearest x (um) at or beyond x that keeps a macro's phase on the 144 nm grid of the M3 and M5 pitches.
# In route-1 every R0 macro at a phase of 80 nm and every MY macro at 72 or 90 routed clean, while each
# R0 macro at 98 nm left some 300 violations at its pins
set ::plan_x_phase {R0 80 MY 72}
proc plan_phase_x {x orient} {
    set dbu [plan_dbu $x]
    set phase [dict get $::plan_x_phase $orient]
    set step [expr {(($phase - $dbu) % 144 + 144) % 144}]
    return [plan_um [expr {$dbu + $step}]]
}

# units of each region by instance path: the front from the intake to the scheduler with the configuration
# and the ring node, each lane's datapath, and the vertex buffers with the drain
proc plan_region_units {lanes} {
    set units [dict create front {u_intake u_curve_buffer u_segment_counter u_coefficient_unit \
        u_coefficient_queue u_scheduler u_config u_ring_node u_reset_sync}]
    dict set units lanes [lmap lane $lanes {string cat g_lane\[$lane\].u_lane}]
    dict set units back [concat [lmap lane $lanes {string cat g_lane\[$lane\].u_vertex_buffer}] u_drain]
    return $units
}

# region widths from the unit areas: each region spans the core's height and holds its macros with their
# halos and its cells, flops at their scan size, at the one density that fills the core. Cells under no
# unit (top-level glue) count to the front
proc plan_region_widths {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_width [plan_um [$core dx]]
    set core_height [plan_um [$core dy]]
    set groups [plan_macros]
    set lanes [lmap group [lsearch -all -inline [dict keys $groups] vb*] {string range $group 2 end}]
    set units [plan_region_units $lanes]
    set areas [plan_unit_areas [concat {*}[dict values $units]] 1]
    set sample [[lindex [dict get $groups cb0] 0] getMaster]
    set blocked_macro [expr {([plan_um [$sample getWidth]] + 2 * $::plan_halo) * ([plan_um [$sample getHeight]] + $::plan_halo)}]
    set macro_counts [dict create front [llength [concat {*}[dict values [dict filter $groups key c*]]]] lanes 0 \
        back [llength [concat {*}[dict values [dict filter $groups key vb*]]]]]
    set total_cells 0.0
    set total_blocked 0.0
    foreach region {front lanes back} {
        set cells [expr {$region eq "front" ? [dict get $areas other] : 0.0}]
        foreach unit [dict get $units $region] {
            if {[dict get $areas $unit] == 0} {
                error "plan: no cells under $unit"
            }
            set cells [expr {$cells + [dict get $areas $unit]}]
        }
        dict set region_cells $region $cells
        dict set region_blocked $region [expr {[dict get $macro_counts $region] * $blocked_macro}]
        set total_cells [expr {$total_cells + $cells}]
        set total_blocked [expr {$total_blocked + [dict get $region_blocked $region]}]
    }
    set density [expr {$total_cells / ($core_width * $core_height - $total_blocked)}]
    foreach region {front lanes back} {
        dict set region_width $region [expr {([dict get $region_cells $region] / $density + [dict get $region_blocked $region]) / $core_height}]
    }
    return [dict create units $units areas $areas density $density cells $region_cells blocked $region_blocked width $region_width]
}

# facing pairs from x (um) at height y, MY west of each channel and R0 east of it, each at its x phase.
# Returns the places and the east edge of the last macro
proc plan_pairs {macros x y} {
    set width [plan_um [[[lindex $macros 0] getMaster] getWidth]]
    set places {}
    set east $x
    foreach {left right} $macros {
        set channel [plan_channel $left $right]
        set x [plan_phase_x $x MY]
        set right_x [plan_phase_x [expr {$x + $width + $channel}] R0]
        dict set places $left [list $x $y MY]
        dict set places $right [list $right_x $y R0]
        set east [expr {$right_x + $width}]
        set x [expr {$east + 2 * $::plan_halo}]
    }
    return [list $places $east]
}

# facing pairs whose east edge lies at or west of limit, as near to it as the x phases allow
proc plan_pairs_east {macros limit y} {
    set step [plan_um 144]
    lassign [plan_pairs $macros 0.0 $y] places east
    set x [expr {floor(($limit - $east) / $step) * $step}]
    while 1 {
        lassign [plan_pairs $macros $x $y] places east
        if {$east <= $limit} {
            return [list $places $x $east]
        }
        set x [expr {$x - $step}]
    }
}

# the back's arrangement: "drain" puts the drain in a column along the east edge with the vertex buffer rows
# west of it, "buffers" puts the rows against the east edge with the drain and the vout_* pins in the strips
# under them
proc plan_back {} {
    set back drain
    if {[info exists ::env(TESS_BACK)] && $::env(TESS_BACK) ne ""} {
        set back $::env(TESS_BACK)
    }
    if {$back ni {drain buffers}} {
        error "plan: TESS_BACK is $back, not drain or buffers"
    }
    return $back
}

# macro places as {inst {x y orient}}, region boxes and east pin spans, from the core box
proc plan_layout {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [plan_um [$core xMin]]
    set y0 [plan_um [$core yMin]]
    set x1 [plan_um [$core xMax]]
    set y1 [plan_um [$core yMax]]
    set groups [plan_macros]
    set sample [[lindex [dict get $groups cb0] 0] getMaster]
    set height [plan_um [$sample getHeight]]
    set gap [expr {2 * $::plan_halo}]
    set places {}

    # front: curve buffer then coefficient queue, bank 0 north and bank 1 south, in facing pairs
    set front_end $x0
    foreach bank {0 1} {
        set row [concat [dict get $groups cb$bank] [dict get $groups cq$bank]]
        set y [expr {$bank == 0 ? [plan_track_y $sample [expr {$y1 - $height}] -1] : [plan_track_y $sample $y0 1]}]
        lassign [plan_pairs $row $x0 $y] row_places east
        set places [dict merge $places $row_places]
        set front_end [expr {max($front_end, $east + $::plan_halo)}]
    }

    # back: each lane's vertex buffer as one row of facing pairs, the rows north to south in lane order, each at
    # the top of its lane's band. The read pins lie at the macros' lower ends and open onto the strip under the
    # row, so no row stands on the south edge. Lanes that do not fit in one column take further columns westward
    set back [plan_back]
    set lanes [llength [lsearch -all -inline [dict keys $groups] vb*]]
    set strip_min [expr {4 * $::plan_halo}]
    set fit [expr {max(1, int(($y1 - $y0) / ($height + $strip_min)))}]
    set columns [expr {int(ceil($lanes / double($fit)))}]
    set rows [expr {int(ceil($lanes / double($columns)))}]
    set pitch [expr {($y1 - $y0) / $rows}]
    if {$back eq "drain"} {
        set limit [expr {$x1 - [plan_unit_area u_drain] / ($::plan_density * ($y1 - $y0)) - $::plan_halo}]
    } else {
        set limit [expr {$x1 - $::plan_halo}]
    }
    set back_start $x1
    set strips {}
    for {set column 0} {$column < $columns} {incr column} {
        set column_start $limit
        for {set row 0} {$row < $rows} {incr row} {
            set lane [expr {$row * $columns + $column}]
            if {$lane >= $lanes} {
                continue
            }
            set y [plan_track_y $sample [expr {$y1 - $row * $pitch - $height}] -1]
            lassign [plan_pairs_east [dict get $groups vb$lane] $limit $y] row_places west east
            set places [dict merge $places $row_places]
            set column_start [expr {min($column_start, $west)}]
            if {$column == 0} {
                set below [expr {$row == $rows - 1 ? $y0 : $y1 - ($row + 1) * $pitch + $::plan_halo}]
                lappend strips [list $below [expr {$y - $::plan_halo}]]
            }
        }
        set back_start [expr {min($back_start, $column_start - $::plan_halo)}]
        set limit [expr {$column_start - $gap}]
    }
    if {$back_start <= $front_end} {
        error "plan: the macro rows need [format %.1f [expr {$front_end - $x0 + $x1 - $back_start}]] um of the core width [format %.1f [expr {$x1 - $x0}]]"
    }

    # regions: the front and the back over the full height, and one band a lane between them, lane 0 north
    set regions [list front [list $x0 $y0 $front_end $y1]]
    set band [expr {($y1 - $y0) / $lanes}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend regions lane$lane [list $front_end [expr {$y1 - ($lane + 1) * $band}] $back_start [expr {$y1 - $lane * $band}]]
    }
    lappend regions back [list $back_start $y0 $x1 $y1]

    return [dict create places $places front_end $front_end back_start $back_start regions $regions \
        east_pins [expr {$back eq "drain" ? [list [list $y0 $y1]] : $strips}] core [list $x0 $y0 $x1 $y1] \
        macro_height $height lanes $lanes back $back]
}

# home units of each region of plan_layout
proc plan_region_homes {lanes} {
    set units [plan_region_units $lanes]
    set homes [dict create front [dict get $units front]]
    foreach lane $lanes {
        dict set homes lane$lane [list g_lane\[$lane\].u_lane]
    }
    dict set homes back [dict get $units back]
    return $homes
}

# regions as the floorplan wrote them, name {x0 y0 x1 y1} in um
proc plan_read_regions {path} {
    set regions {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 5} {
            close $file
            error "plan: unparsed line in $path: $line"
        }
        dict set regions [lindex $line 0] [lrange $line 1 4]
    }
    close $file
    if {![dict size $regions]} {
        error "plan: no region in $path"
    }
    return $regions
}
