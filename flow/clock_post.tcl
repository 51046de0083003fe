source [file join [file dirname [info script]] plan.tcl]

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TESS_SDC)
estimate_parasitics -placement

# mean arrival of the registers on core_clk at the fast corner, macros and gates left out
set ::clock_register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {![get_property $inst is_macro] && ![string match ICG* [get_property $inst ref_name]]} {
        lappend ::clock_register_pins $pin
    }
}
proc clock_register_mean {} {
    set sum 0.0
    foreach pin $::clock_register_pins {
        set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    }
    return [expr {$sum / [llength $::clock_register_pins]}]
}

proc clock_pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
}

proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# register files by row: the front's north and south rows and the lanes' rows
proc clock_macro_row {name} {
    if {[regexp {^u_(curve_buffer|coefficient_queue)\.g_bank\\?\[([0-9]+)\\?\]} $name -> unit bank]} {
        return front$bank
    }
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
        return lane$lane
    }
    error "clock plan: $name belongs to no row"
}

# each row of register files gets a branch of its own from the output of the tree's root buffer: a row buffer
# at the row's middle that drives one buffer beside each macro's clock pins, since the macros' hold does not
# shrink at the fast corner and their clock must lead the registers' there. Fed from the clock port, the
# branches' wires loaded the port's net and put some 35 ps on every register's insertion delay
# the aim by the estimate: the routed rows came out up to 7 ps behind it (the front's south row of top-route-3, 34.5
# ps aimed and 27.0 ps routed), against the 29 ps that the register files' hold needs
set advance 40.0
set block [ord::get_db_block]
set port_net [$block findNet [lindex [lindex $::clock_macro_pins 0] 2]]
set trunk ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root [$iterm getInst]
        set trunk [[$root findITerm Y] getNet]
    }
}
if {$trunk eq ""} {
    error "clock plan: no root buffer on [$port_net getName]"
}
lassign [$root getLocation] root_x root_y
puts [format "clock plan: register files aimed %.0f ps ahead of the register mean, fed from %s at %.1f %.1f um" \
    $advance [$trunk getName] [plan_um $root_x] [plan_um $root_y]]

set rows {}
foreach entry $::clock_macro_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    dict lappend rows [clock_macro_row $inst_name] $iterm
}
set index 0
dict for {row iterms} $rows {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set row_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set row_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set row_buffer [clock_buffer $::env(TESS_ROW_CLOCK_BUFFER) clkbuf_regfile_$row $row_x $row_y $trunk]
    set row_net [[$row_buffer findITerm Y] getNet]
    set macro_buffers {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![dict exists $macro_buffers [$inst getName]]} {
            lassign [$iterm getAvgXY] found x y
            dict set macro_buffers [$inst getName] [clock_buffer $::env(TESS_MACRO_CLOCK_BUFFER) clkbuf_regfile_$index $x $y $row_net]
            incr index
        }
        $iterm connect [[[dict get $macro_buffers [$inst getName]] findITerm Y] getNet]
    }
    dict set row_pins $row $iterms
    dict set row_macro_buffers $row [dict values $macro_buffers]
    dict set row_heads $row $row_buffer
    dict set row_places $row [list $row_x $row_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# the row's worst clock pin, as its advance on the register mean
proc clock_row_advance {iterms mean} {
    set latest ""
    foreach iterm $iterms {
        set arrival [clock_pin_arrival $iterm]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return [expr {$mean - $latest}]
}

proc clock_rewire {inst input} {
    set pin [$inst findITerm A]
    $pin disconnect
    $pin connect $input
}

proc clock_remove {inst} {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# repeaters on a row's feed, one a span of 60 um up to six, the first at the feed's source so that the feed's wire
# leaves the source's net and the others sharing the way to the row buffer. Each repeater costs a buffer's delay, so
# the count that leaves the row's latest pin furthest ahead by the estimate is kept. The front's feeds, left bare on
# the root buffer's net, put some 280 um of wire on it and held the whole registers' tree back
proc clock_feed {row count trunk path} {
    set lengths {}
    set total 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend lengths $span
        set total [expr {$total + $span}]
    }
    set input $trunk
    set repeaters {}
    for {set step 0} {$step < $count} {incr step} {
        set along [expr {$total * $step / $count}]
        set leg 0
        while {$leg < [llength $lengths] - 1 && $along > [lindex $lengths $leg]} {
            set along [expr {$along - [lindex $lengths $leg]}]
            incr leg
        }
        lassign [lindex $path $leg] from_x from_y
        lassign [lindex $path [expr {$leg + 1}]] to_x to_y
        set share [expr {[lindex $lengths $leg] > 0 ? $along / [lindex $lengths $leg] : 0.0}]
        set x [expr {$from_x + $share * ($to_x - $from_x)}]
        set y [expr {$from_y + $share * ($to_y - $from_y)}]
        set repeater [clock_buffer $::env(TESS_ROW_CLOCK_BUFFER) clkbuf_regfile_${row}_feed$step $x $y $input]
        lappend repeaters $repeater
        set input [[$repeater findITerm Y] getNet]
    }
    return [list $repeaters $input]
}

# the way from the root buffer to a row (dbu): straight on one side of the lane blocks, which take every layer the
# tree uses, and otherwise along the channel, north or south, that is the shorter way
set ::regions [plan_read_regions [file join $::env(RESULTS_DIR) regions.txt]]
proc clock_feed_path {from to} {
    lassign [dict get $::regions north] lane_x north_low - north_high
    lassign [dict get $::regions south] - south_low lane_east south_high
    set west [plan_dbu [expr {$lane_x - 2 * $::plan_halo}]]
    set east [plan_dbu [expr {$lane_east + 2 * $::plan_halo}]]
    set sides {}
    set edges {}
    foreach point [list $from $to] {
        set x [lindex $point 0]
        lappend sides [expr {$x < $west ? "west" : ($x > $east ? "east" : "over")}]
        lappend edges [expr {$x < $west ? $west : ($x > $east ? $east : $x)}]
    }
    if {[lindex $sides 0] eq [lindex $sides 1] && [lindex $sides 0] ne "over"} {
        return [list $from $to]
    }
    set best ""
    foreach low [list $north_low $south_low] high [list $north_high $south_high] {
        set y [plan_dbu [expr {($low + $high) / 2.0}]]
        set length [expr {abs([lindex $from 1] - $y) + abs([lindex $to 1] - $y)}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $y]
        }
    }
    set y [lindex $best 1]
    return [list $from [list [lindex $edges 0] $y] [list [lindex $edges 1] $y] $to]
}

proc clock_path_length {path} {
    set total 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return [plan_um $total]
}

# rows beyond the lane blocks are fed from the clock port, which stands at the north channel's west end, each on a
# branch of its own whose first repeater sits at the port. From a buffer beside the root buffer every such feed ran
# back north along the root's way and lane 2's round the stack's south end, and that row came out 21 ps ahead at
# best by the estimate, so the registers' tree went behind two more buffers (top-route-4). The three repeaters'
# inputs on the port's net cost about 8 ps of insertion at the slow corner (top-clock-5)
set port [$block findBTerm [$port_net getName]]
lassign [$port getFirstPinLocation] found port_x port_y

set feed_span 60.0
set feed_most 6
dict for {row iterms} $row_pins {
    set head [dict get $row_heads $row]
    set place [dict get $row_places $row]
    if {[llength [clock_feed_path [list $root_x $root_y] $place]] > 2} {
        set path [clock_feed_path [list $port_x $port_y] $place]
        set source $port_net
    } else {
        set path [clock_feed_path [list $root_x $root_y] $place]
        set source $trunk
    }
    clock_rewire $head $source
    set length [clock_path_length $path]
    set best ""
    set kept 0
    for {set count 1} {$count <= min($feed_most, int(ceil($length / $feed_span)))} {incr count} {
        lassign [clock_feed $row $count $source $path] repeaters input
        clock_rewire $head $input
        estimate_parasitics -placement
        set ahead [clock_row_advance $iterms [clock_register_mean]]
        puts [format "clock plan: row %s, feed %.0f um, %.1f ps ahead with %d repeaters" $row $length $ahead $count]
        clock_rewire $head $source
        foreach repeater [lreverse $repeaters] {
            clock_remove $repeater
        }
        if {$best eq "" || $ahead > $best + 1.0} {
            set best $ahead
            set kept $count
        }
    }
    clock_rewire $head [lindex [clock_feed $row $kept $source $path] 1]
    dict set row_feeds $row $kept
}
global_connect
detailed_placement
estimate_parasitics -placement

# a row short of the aim once fed takes the row buffer's master for its macro buffers. Each drives two register-file
# clock pins of 25 fF, and the smaller master spent some 30 ps at the fast corner on them
set mean [clock_register_mean]
set sized {}
dict for {row iterms} $row_pins {
    set ahead [clock_row_advance $iterms $mean]
    if {$ahead < $advance} {
        foreach buffer [dict get $row_macro_buffers $row] {
            $buffer swapMaster [[ord::get_db] findMaster $::env(TESS_ROW_CLOCK_BUFFER)]
        }
        lappend sized [format "%s (%.1f ps)" $row $ahead]
    }
}
if {[llength $sized]} {
    detailed_placement
    estimate_parasitics -placement
    puts "clock plan: macro buffers of rows [join $sized {, }] take $::env(TESS_ROW_CLOCK_BUFFER)"
}

# where a row falls short of the aim however it is fed, every load of the root buffer's net but the
# register-file feeds goes behind one more buffer beside the root buffer, and behind a second one where a row is
# still short. That leaves the root buffer driving the feeds alone and holds the registers back by a buffer's delay
# each: at one lane one buffer took the rows' latest pins from 27 to 36 ps ahead by the estimate, and from 29.2 to
# 40.5 ps after routing; at three lanes one buffer left lane 2's row 26.6 ps ahead, which routed at 26.2 ps
# (top-route-3). Each costs its delay in insertion
set later_most 2
for {set later_count 0} {$later_count < $later_most} {incr later_count} {
    set mean [clock_register_mean]
    set short {}
    dict for {row iterms} $row_pins {
        set ahead [clock_row_advance $iterms $mean]
        if {$ahead < $advance} {
            lappend short [format "%s (%.1f ps)" $row $ahead]
        }
    }
    if {![llength $short]} {
        break
    }
    set loads {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_regfile_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    set later [clock_buffer $::env(TESS_ROW_CLOCK_BUFFER) clkbuf_registers_later[expr {$later_count ? $later_count : ""}] \
        $root_x $root_y $trunk]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect [[$later findITerm Y] getNet]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock plan: rows %s short of the aim, the registers' tree %.1f ps later behind one more buffer" \
        [join $short {, }] [expr {[clock_register_mean] - $mean}]]
}

# delay buffers, one at a time, ahead of the row buffer while the row's worst pin stays at the aim or further
# ahead. A row that the feed leaves short of the aim keeps none
set mean [clock_register_mean]
puts [format "clock plan: register mean %.1f ps at the fast corner" $mean]
dict for {row iterms} $row_pins {
    set head [dict get $row_heads $row]
    lassign [dict get $row_places $row] row_x row_y
    set added 0
    while {$added < 12} {
        set feed [[$head findITerm A] getNet]
        set delay [clock_buffer $::env(TESS_ROW_DELAY_BUFFER) clkbuf_regfile_${row}_delay$added $row_x $row_y $feed]
        clock_rewire $head [[$delay findITerm Y] getNet]
        estimate_parasitics -placement
        if {[clock_row_advance $iterms $mean] < $advance} {
            clock_rewire $head $feed
            clock_remove $delay
            break
        }
        set head $delay
        incr added
    }
    dict set row_delays $row $added
}
global_connect
detailed_placement
estimate_parasitics -placement
set mean [clock_register_mean]
dict for {row iterms} $row_pins {
    set times [lmap iterm $iterms {expr {$mean - [clock_pin_arrival $iterm]}}]
    puts [format "clock plan: row %s, %d register file clock pins, %.1f to %.1f ps ahead of the register mean at the fast corner, %d feed repeaters, %d delay buffers%s" \
        $row [llength $iterms] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $row_feeds $row] [dict get $row_delays $row] \
        [expr {[tcl::mathfunc::min {*}$times] < $advance ? ", short of the aim" : ""}]]
}

# the insertion delay of a block's clock pin in its model (ps), the middle of its earliest and latest clock tree
# paths at the given slew, from the rising tables
proc clock_model_insertion {path pin slew} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock plan: no pin $pin in $path"
    }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
        if {![regexp -start $start $pattern $text -> template values]} {
            error "clock plan: no $kind of $pin in $path"
        }
        set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template]
        if {![regexp $pattern $text -> index]} {
            error "clock plan: no template $template in $path"
        }
        set index [split $index ,]
        set values [split $values ,]
        set last [expr {[llength $index] - 1}]
        set at 0
        while {$at < $last - 1 && $slew > [lindex $index [expr {$at + 1}]]} {
            incr at
        }
        lassign [lrange $index $at [expr {$at + 1}]] low high
        lassign [lrange $values $at [expr {$at + 1}]] low_value high_value
        set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
        lappend delays [expr {$low_value + $share * ($high_value - $low_value)}]
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# lane blocks: the tree builder took each clock pin early by the block's insertion delay, so that the block's
# registers are clocked about at the register mean
set lane_model [lsearch -inline -glob $::env(FAST_LIB_FILES) */tess_lane_func_FF.lib]
if {$lane_model eq ""} {
    error "clock plan: no fast model of the lane block"
}
foreach lane [plan_lanes] {
    set pin [get_pins [$lane getName]/clk]
    set arrival [get_property $pin arrival_min_rise]
    set insertion [clock_model_insertion $lane_model clk [get_property $pin slew_min_rise]]
    puts [format "clock plan: %s clock pin at %.1f ps, insertion %.1f ps by its model, its registers %.1f ps from the register mean at the fast corner" \
        [$lane getName] $arrival $insertion [expr {$arrival + $insertion - $mean}]]
}

# timing repair at both corners against the built tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# the tree as built, for the clock check
write_def $::env(RESULTS_DIR)/4_cts.def
