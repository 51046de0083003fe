# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TESS_SDC)
estimate_parasitics -placement

# mean arrival of the registers on core_clk at the fast corner, macros and gates left out
proc clock_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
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
# at the row's middle that drives one buffer beside each macro's clock pins. Delay buffers ahead of the row
# buffer then set the row's arrival at the fast corner ahead of the register mean by the advance of the clock
# plan, since the macros' hold does not shrink at that corner. Fed from the clock port, the branches' wires
# loaded the port's net and put some 35 ps on every register's insertion delay
set advance 35.0
set mean [clock_register_mean]
set target [expr {$mean - $advance}]
set block [ord::get_db_block]
set port_net [$block findNet [lindex [lindex $::clock_macro_pins 0] 2]]
set trunk ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set trunk [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$trunk eq ""} {
    error "clock plan: no root buffer on [$port_net getName]"
}
puts [format "clock plan: register mean %.1f ps at the fast corner, register files aimed at %.1f ps, fed from %s" $mean $target [$trunk getName]]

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
    dict set row_heads $row $row_buffer
    dict set row_places $row [list $row_x $row_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

proc clock_row_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# delay buffers, one at a time, until the row's mean arrival reaches the aim, or would pass it by more
# than half a buffer
dict for {row iterms} $row_pins {
    set head [dict get $row_heads $row]
    lassign [dict get $row_places $row] row_x row_y
    set added 0
    set arrival [clock_row_arrival $iterms]
    while {$added < 12} {
        set feed [[$head findITerm A] getNet]
        set delay [clock_buffer $::env(TESS_ROW_DELAY_BUFFER) clkbuf_regfile_${row}_delay$added $row_x $row_y $trunk]
        [$head findITerm A] disconnect
        [$head findITerm A] connect [[$delay findITerm Y] getNet]
        estimate_parasitics -placement
        set later [clock_row_arrival $iterms]
        if {$later - $target > $target - $arrival} {
            [$head findITerm A] disconnect
            [$head findITerm A] connect $feed
            [$delay findITerm A] disconnect
            set net [[$delay findITerm Y] getNet]
            [$delay findITerm Y] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            break
        }
        set head $delay
        set arrival $later
        incr added
    }
    dict set row_heads $row $head
}
global_connect
detailed_placement
estimate_parasitics -placement
dict for {row iterms} $row_pins {
    puts [format "clock plan: row %s, %d register file clock pins, %.1f ps ahead of the register mean at the fast corner" \
        $row [llength $iterms] [expr {$mean - [clock_row_arrival $iterms]}]]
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
