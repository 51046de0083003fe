# sizes and queries shared by the floorplan hooks

set ::plan_utilization 0.62
set ::plan_density 0.65
set ::plan_halo 1.0
set ::plan_margin 1.08
# buffers a register-file input takes in the channel. The register files are clocked ahead of the registers, and
# the fullest channel of release 3.0's routed top held 160 flops and 157 buffers for its 160 register pins
set ::plan_hold_buffers 1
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
        if {[plan_lane_index $name] ne ""} {
            continue
        }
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

# the lane a hardened lane block belongs to, from its instance path, or empty
proc plan_lane_index {name} {
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane$} [string map {\\ ""} $name] -> lane]} {
        return $lane
    }
    return ""
}

# lane blocks in lane order
proc plan_lanes {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set lane [plan_lane_index [$inst getName]]
            if {$lane ne ""} {
                lappend found [list $lane $inst]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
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
# and the ring node, and the vertex buffers with the drain. The lanes are blocks of their own
proc plan_region_units {lanes} {
    set units [dict create front {u_intake u_curve_buffer u_segment_counter u_coefficient_unit \
        u_coefficient_queue u_scheduler u_config u_ring_node u_reset_sync}]
    dict set units back [concat [lmap lane $lanes {string cat g_lane\[$lane\].u_vertex_buffer}] u_drain]
    return $units
}

# region widths from the unit areas: the front and the back each span the core's height and hold their macros
# with their halos and their cells, flops at their scan size, at the one density that fills the core beside
# the lane blocks. Cells under no unit (top-level glue) count to the front
proc plan_region_widths {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_width [plan_um [$core dx]]
    set core_height [plan_um [$core dy]]
    set groups [plan_macros]
    set lanes [plan_lanes]
    set units [plan_region_units [lsort -integer [lmap lane $lanes {plan_lane_index [$lane getName]}]]]
    set areas [plan_unit_areas [concat {*}[dict values $units]] 1]
    set sample [[lindex [dict get $groups cb0] 0] getMaster]
    set blocked_macro [expr {([plan_um [$sample getWidth]] + 2 * $::plan_halo) * ([plan_um [$sample getHeight]] + $::plan_halo)}]
    set macro_counts [dict create front [llength [concat {*}[dict values [dict filter $groups key c*]]]] \
        back [llength [concat {*}[dict values [dict filter $groups key vb*]]]]]
    set lane_area 0.0
    set lane_width 0.0
    foreach lane $lanes {
        set master [$lane getMaster]
        set lane_width [plan_um [$master getWidth]]
        set lane_area [expr {$lane_area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    }
    set total_cells 0.0
    set total_blocked 0.0
    foreach region {front back} {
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
    set free [expr {$core_width * $core_height - $total_blocked - $lane_area}]
    set density [expr {$total_cells / $free}]
    foreach region {front back} {
        dict set region_width $region [expr {([dict get $region_cells $region] / $density + [dict get $region_blocked $region]) / $core_height}]
    }
    dict set region_cells lanes 0.0
    dict set region_blocked lanes $lane_area
    dict set region_width lanes $lane_width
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

# a setting of the environment, one of the words allowed, the first being the default
proc plan_choice {name allowed} {
    set value [lindex $allowed 0]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    }
    if {$value ni $allowed} {
        error "plan: $name is $value, not one of [join $allowed {, }]"
    }
    return $value
}

# the back's arrangement: "drain" puts the drain in a column along the east edge with the vertex buffer rows
# west of it, "buffers" puts the rows against the east edge with the drain and the vout_* pins in the strips
# under them
proc plan_back {} {
    return [plan_choice TESS_BACK {drain buffers}]
}

# the lane blocks stand one above the other without a channel between them, since each origin keeps to the block
# period and a channel between two blocks would take a whole period. "high" puts the stack as far north as the
# north channel's need allows, "middle" in the middle of the core, each on the period
proc plan_stack {} {
    return [plan_choice TESS_LANE_STACK {high middle}]
}

proc plan_gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# the period (dbu) on which a block's origin keeps its pins on the top's tracks. In y it is the least common multiple
# of the pitches of the horizontal layers that carry the block's signal pins. The row height and the supply layers
# need not enter, because the top's rows stop at the block's halo and its M9 straps meet the block's M8 straps at any
# height. In x it is that of the vertical routing layers
proc plan_block_period {axis master} {
    set tech [ord::get_db_tech]
    set period 1
    if {$axis eq "y"} {
        set layers {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
                        dict set layers [$layer getName] $layer
                    }
                }
            }
        }
        if {![dict size $layers]} {
            error "plan: [$master getName] has no signal pin on a horizontal layer"
        }
        foreach layer [dict values $layers] {
            set pitch [$layer getPitch]
            set period [expr {$period / [plan_gcd $period $pitch] * $pitch}]
        }
        return $period
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"} {
            set pitch [$layer getPitch]
            set period [expr {$period / [plan_gcd $period $pitch] * $pitch}]
        }
    }
    return $period
}

# nets that run between the front and the back, which pass the lanes in the channels along the north and south
# edges, and the ports on the north edge, whose wires run along the north channel
proc plan_channel_nets {lanes} {
    set units [plan_region_units $lanes]
    set front [dict get $units front]
    set back [dict get $units back]
    set crossing 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        # top-level glue stands where its loads are, so it counts to neither side
        set sides {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[plan_unit_of $name $front] ne "other"} {
                dict set sides front 1
            } elseif {[plan_unit_of $name $back] ne "other"} {
                dict set sides back 1
            }
        }
        if {[dict size $sides] == 2} {
            incr crossing
        }
    }
    set north 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match ring_* [$bterm getName]] || [$bterm getName] in {core_clk core_rst_n}} {
            incr north
        }
    }
    return [list $crossing $north]
}

# the height (um) that an east-west channel needs for its nets on the horizontal layers between the lowest and
# the highest signal layer but M2, which the cells use, at the planned share of their tracks, and never less
# than a halo on each side of a band of rows for its buffers
set ::plan_channel_usage 0.5
set ::plan_channel_rows 8
proc plan_channel_height {nets} {
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set tracks 0.0
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getName] ne "M2" \
                && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
            set tracks [expr {$tracks + 1.0 / [plan_um [$layer getPitch]]}]
        }
    }
    set row [plan_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
    set least [expr {2 * $::plan_halo + $::plan_channel_rows * $row}]
    return [expr {max($least, $nets / ($tracks * $::plan_channel_usage))}]
}

# macro places as {inst {x y orient}}, region boxes, channels and east pin spans, from the core box
proc plan_layout {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [plan_um [$core xMin]]
    set y0 [plan_um [$core yMin]]
    set x1 [plan_um [$core xMax]]
    set y1 [plan_um [$core yMax]]
    set groups [plan_macros]
    set lanes [plan_lanes]
    if {![llength $lanes]} {
        error "plan: no lane blocks"
    }
    set lane_indices [lmap lane $lanes {plan_lane_index [$lane getName]}]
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

    # lane blocks, lane 0 north, each origin on the block period so that its tracks and rows continue the top's.
    # The channels' heights come from the nets they carry, the crossing nets shared between the two
    set lane_master [[lindex $lanes 0] getMaster]
    set lane_width [plan_um [$lane_master getWidth]]
    set lane_height [plan_um [$lane_master getHeight]]
    set period_x [plan_um [plan_block_period x $lane_master]]
    set period_y [plan_um [plan_block_period y $lane_master]]
    set stack [plan_stack]
    lassign [plan_channel_nets $lane_indices] crossing north_nets
    set share [expr {int(ceil($crossing / 2.0))}]
    set north_need [plan_channel_height [expr {$north_nets + $share}]]
    set south_need [plan_channel_height $share]
    set stack_height [expr {[llength $lanes] * $lane_height}]
    if {$stack eq "high"} {
        set bottom [expr {floor(($y1 - $north_need - $stack_height) / $period_y + 1e-9) * $period_y}]
    } else {
        set bottom [expr {round(($y0 + $y1 - $stack_height) / 2.0 / $period_y) * $period_y}]
    }
    set lane_ys [lmap lane $lanes {expr {$bottom + $stack_height - ([lsearch $lanes $lane] + 1) * $lane_height}}]
    if {$bottom - $y0 < $south_need - 1e-6 || $y1 - $bottom - $stack_height < $north_need - 1e-6} {
        error [format "plan: the lane blocks and their channels (%.2f um north for %d nets, %.2f south) need %.2f um of the core height %.2f, stacked at %.2f um" \
            $north_need [expr {$north_nets + $share}] $south_need [expr {$stack_height + $north_need + $south_need}] [expr {$y1 - $y0}] $bottom]
    }

    # back: each lane's vertex buffer as one row of facing pairs east of its block, the row's top at the block's.
    # The read pins lie at the macros' lower ends and open onto the strip under the row
    set back [plan_back]
    if {$back eq "drain"} {
        set limit [expr {$x1 - [plan_unit_area u_drain] / ($::plan_density * ($y1 - $y0)) - $::plan_halo}]
    } else {
        set limit [expr {$x1 - $::plan_halo}]
    }
    set back_start $x1
    set strips {}
    foreach lane $lane_indices y $lane_ys {
        set row_y [plan_track_y $sample [expr {$y + $lane_height - $height}] -1]
        lassign [plan_pairs_east [dict get $groups vb$lane] $limit $row_y] row_places west east
        set places [dict merge $places $row_places]
        set back_start [expr {min($back_start, $west - $::plan_halo)}]
        lappend strips [list [expr {$y + $::plan_halo}] [expr {$row_y - $::plan_halo}]]
    }

    # lanes as far east as the vertex buffers allow, which leaves the front's logic the room west of them
    set lane_x [expr {floor(($back_start - $::plan_halo - $lane_width) / $period_x + 1e-9) * $period_x}]
    if {$lane_x < $front_end + $gap} {
        error [format "plan: the macro rows and lane blocks need %.1f um of the core width %.1f" \
            [expr {$front_end - $x0 + $gap + $lane_width + $x1 - $back_start}] [expr {$x1 - $x0}]]
    }
    foreach lane $lanes y $lane_ys {
        dict set places $lane [list $lane_x $y R0]
    }
    set lane_east [expr {$lane_x + $lane_width}]

    # regions: the front west of the lanes, each lane block, the channels north and south of them and the back
    set regions [list front [list $x0 $y0 $lane_x $y1]]
    foreach lane $lane_indices y $lane_ys {
        lappend regions lane$lane [list $lane_x $y $lane_east [expr {$y + $lane_height}]]
    }
    set channel_boxes [list [list $lane_x [expr {$bottom + $stack_height}] $lane_east $y1] [list $lane_x $y0 $lane_east $bottom]]
    lappend regions north [lindex $channel_boxes 0] south [lindex $channel_boxes 1]
    lappend regions back [list $lane_east $y0 $x1 $y1]

    return [dict create places $places front_end $front_end back_start $back_start regions $regions \
        east_pins [expr {$back eq "drain" ? [list [list $y0 $y1]] : $strips}] core [list $x0 $y0 $x1 $y1] \
        macro_height $height lanes $lane_indices back $back stack $stack lane_x $lane_x lane_east $lane_east \
        lane_ys $lane_ys lane_size [list $lane_width $lane_height] channels $channel_boxes \
        channel_needs [list $north_need $south_need] channel_nets [list $crossing $north_nets]]
}

# home units of each region of plan_layout; the lane blocks and the channels are home to none
proc plan_region_homes {lanes} {
    set units [plan_region_units $lanes]
    set homes [dict create front [dict get $units front]]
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
