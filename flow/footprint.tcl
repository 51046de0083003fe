source [file join [file dirname [info script]] plan.tcl]

# macros and pins are placed in one session, so that both follow one plan
set layout [plan_layout]
lassign [dict get $layout core] x0 y0 x1 y1
set height [dict get $layout macro_height]
set rows_end [dict get $layout rows_end]
set front_end [dict get $layout front_end]
set back_start [dict get $layout back_start]

# unit areas and region widths
set areas [dict get $layout areas]
dict for {region units} [dict get $layout units] {
    foreach unit $units {
        puts [format "unit %-28s %-6s %9.1f um2" $unit $region [dict get $areas $unit]]
    }
}
puts [format "unit %-28s %-6s %9.1f um2" other front [dict get $areas other]]
puts [format "regions at %.1f%% density of the free core" [expr {100 * [dict get $layout density]}]]
foreach region {front lanes back} {
    puts [format "region %-6s cells %8.1f um2, macros with halos %7.1f um2, width %6.2f um" $region \
        [dict get $layout region_cells $region] [dict get $layout region_blocked $region] [dict get $layout region_width $region]]
}
puts [format "regions: front %.2f to %.2f um, lanes to %.2f um, back to %.2f um" $x0 $front_end $back_start $x1]

# the edges go beside the results for the region report after placement
set regions_file [open [file join $::env(RESULTS_DIR) regions.txt] w]
puts $regions_file "front $x0 $front_end"
puts $regions_file "lanes $front_end $back_start"
puts $regions_file "back $back_start $x1"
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

# curve input west, vertex output east, each between the macro rows
set low [expr {$y0 + $height + $::plan_halo}]
set high [expr {$y1 - $height - $::plan_halo}]
set_io_pin_constraint -pin_names [port_names {cin_*}] -region left:$low-$high
set_io_pin_constraint -pin_names [port_names {vout_*}] -region right:$low-$high

# ring, clocks and resets north over the front's strip east of its macro rows, so that the configuration and
# the ring node stay beside the segment counter they feed. With these pins over the lanes, the counter's
# clamp and tolerance registers and its reciprocal followed the configuration into the lane region
set north_pins [port_names {ring_* core_clk core_rst_n}]
set m5_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_pitch [plan_um [expr {[lindex [$m5_tracks getGridX] 1] - [lindex [$m5_tracks getGridX] 0]}]]
set north_end [expr {min($back_start, max($front_end, $rows_end + 4 * $m5_pitch * [llength $north_pins]))}]
set_io_pin_constraint -pin_names $north_pins -region top:$rows_end-$north_end

# scan south, on the stretch of edge that no macro row lines
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$rows_end-$back_start

place_pins -hor_layers M4 -ver_layers M5
