source [file join [file dirname [info script]] plan.tcl]

# macros and pins are placed in one session, so that both follow one plan
set layout [plan_layout]
lassign [dict get $layout core] x0 y0 x1 y1
set height [dict get $layout macro_height]
set front_end [dict get $layout front_end]
set back_start [dict get $layout back_start]
puts [format "regions: front %.2f to %.2f um, lanes to %.2f um, back to %.2f um" $x0 $front_end $back_start $x1]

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

# vertex output, east
set_io_pin_constraint -pin_names [port_names {vout_*}] -region right:*

# ring, clocks and resets, north over the lanes
set_io_pin_constraint -pin_names [port_names {ring_* core_clk core_rst_n}] -region top:$front_end-$back_start

# scan, south over the lanes
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$front_end-$back_start

place_pins -hor_layers M4 -ver_layers M5
