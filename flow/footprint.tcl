source [file join [file dirname [info script]] plan.tcl]

# macros and pins are placed in one session, so that both follow one plan
set layout [plan_layout]
lassign [dict get $layout core] x0 y0 x1 y1
set height [dict get $layout macro_height]
set front_end [dict get $layout front_end]
set back_start [dict get $layout back_start]
set lane_x [dict get $layout lane_x]
set lane_east [dict get $layout lane_east]
puts [format "regions: front %.2f to %.2f um, lanes %.2f to %.2f um, back from %.2f um, %s along the east edge" $x0 $front_end \
    $lane_x $lane_east $back_start [expr {[dict get $layout back] eq "drain" ? "the drain" : "the vertex buffers"}]]
lassign [dict get $layout lane_size] lane_width lane_height
foreach lane [dict get $layout lanes] y [dict get $layout lane_ys] {
    puts [format "lane %d: %.3f x %.3f um block at %.3f %.3f" $lane $lane_width $lane_height $lane_x $y]
}
lassign [dict get $layout channel_nets] crossing north_nets
lassign [dict get $layout channel_needs] north_need south_need
puts [format "channels (stack %s): %d nets between the front and the back, %d north ports" [dict get $layout stack] $crossing $north_nets]
foreach name {north south} box [dict get $layout channels] need [list $north_need $south_need] {
    puts [format "channel %s %.2f to %.2f um, %.2f um high, %.2f needed" $name [lindex $box 1] [lindex $box 3] \
        [expr {[lindex $box 3] - [lindex $box 1]}] $need]
}

# region widths that the unit areas ask for, against those of the macro rows above
set derived [plan_region_widths]
dict for {region units} [dict get $derived units] {
    foreach unit $units {
        puts [format "unit %-28s %-6s %9.1f um2" $unit $region [dict get $derived areas $unit]]
    }
}
puts [format "unit %-28s %-6s %9.1f um2" other front [dict get $derived areas other]]
puts [format "regions from unit areas at %.1f%% density of the free core" [expr {100 * [dict get $derived density]}]]
foreach region {front lanes back} edges [list [list $x0 $lane_x] [list $lane_x $lane_east] [list $lane_east $x1]] {
    puts [format "region %-6s cells %8.1f um2, macros with halos %7.1f um2, width %6.2f um, placed %6.2f um" $region \
        [dict get $derived cells $region] [dict get $derived blocked $region] [dict get $derived width $region] \
        [expr {[lindex $edges 1] - [lindex $edges 0]}]]
}

# region boxes go beside the results for the region report after placement
set regions_file [open [file join $::env(RESULTS_DIR) regions.txt] w]
foreach {region box} [dict get $layout regions] {
    puts $regions_file [format "%s %.3f %.3f %.3f %.3f" $region {*}$box]
    puts [format "region %-6s %7.2f %7.2f %7.2f %7.2f um" $region {*}$box]
}
close $regions_file

# macros
dict for {inst place} [dict get $layout places] {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# pins
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# curve input, west, between the front macro rows
set low [expr {$y0 + $height + $::plan_halo}]
set high [expr {$y1 - $height - $::plan_halo}]
set_io_pin_constraint -pin_names [port_names {cin_*}] -region left:$low-$high

# vertex output, east, split in bit order over the strips under the vertex buffer rows where those stand at the edge
set names [lsort -dictionary [port_names {vout_*}]]
set spans [dict get $layout east_pins]
set share [expr {int(ceil([llength $names] / double([llength $spans])))}]
foreach span $spans {
    set_io_pin_constraint -pin_names [lrange $names 0 [expr {$share - 1}]] -region right:[join $span -]
    set names [lrange $names $share end]
}

# ring, clocks and resets, north over the lanes, whose wires run along the north channel
set_io_pin_constraint -pin_names [port_names {ring_* core_clk core_rst_n}] -region top:$lane_x-$lane_east

# scan, south over the lanes
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$lane_x-$lane_east

place_pins -hor_layers M4 -ver_layers M5
