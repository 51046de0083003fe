source [file join [file dirname [info script]] plan.tcl]

set ::scan_block [ord::get_db_block]
# the first clock port's flops share the core chains, and every further clock port gets one chain of its own
set ::scan_clock_ports [expr {[info exists ::env(SCAN_CLOCK_PORTS)] ? $::env(SCAN_CLOCK_PORTS) : {core_clk ring_clk}}]
set ::scan_core_chains [expr {[info exists ::env(SCAN_CORE_CHAINS)] ? $::env(SCAN_CORE_CHAINS) : 8}]
set ::scan_fanout 30
set ::scan_leaf_buffer BUFx4_ASAP7_75t_R
set ::scan_trunk_buffer BUFx10_ASAP7_75t_R

proc scan_is_flop {inst} {
    return [regexp {^SDFHx[0-9]+_} [[$inst getMaster] getName]]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# flop locations
# the flow skips its global placement without pins when the pins are already placed, so it runs here
set flops {}
set unplaced 0
foreach inst [$::scan_block getInsts] {
    if {[scan_is_flop $inst]} {
        lappend flops $inst
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}
if {$unplaced} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# clock domains, traced from the clock ports through buffers, inverters and clock gates
set ::scan_domain {}
foreach port $::scan_clock_ports {
    set bterm [$::scan_block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan stitch: no clock port $port"
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending[set pending {}] end end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] || ($pin eq "CLK" && [regexp {^(SDF|DFF)} $master])} {
                if {[dict exists $::scan_domain $inst] && [dict get $::scan_domain $inst] ne $port} {
                    error "scan stitch: [$inst getName] is clocked by both clocks"
                }
                dict set ::scan_domain $inst $port
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ($pin eq "CLK" && [regexp {^ICG} $master])} {
                lappend pending {*}[scan_output_nets $inst]
            } else {
                error "scan stitch: $port reaches [$inst getName] ($master) at $pin"
            }
        }
    }
}

# clock domains in each flop's data cone, to find the first stage of every crossing
set ::scan_cone {}
proc scan_cone_domains {start} {
    set stack [list $start]
    set opened {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        if {[dict exists $::scan_cone $net]} {
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        set driver [scan_driver $net]
        set inputs {}
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[dict exists $::scan_domain $inst]} {
                dict set ::scan_cone $net [list [dict get $::scan_domain $inst]]
                set stack [lreplace $stack[set stack {}] end end]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
        }
        set waiting {}
        foreach input $inputs {
            if {![dict exists $::scan_cone $input]} {
                lappend waiting $input
            }
        }
        if {[llength $waiting] && ![dict exists $opened $net]} {
            dict set opened $net 1
            lappend stack {*}$waiting
            continue
        }
        set domains {}
        foreach input $inputs {
            if {[dict exists $::scan_cone $input]} {
                lappend domains {*}[dict get $::scan_cone $input]
            }
        }
        dict set ::scan_cone $net [lsort -unique $domains]
        set stack [lreplace $stack[set stack {}] end end]
    }
    return [dict get $::scan_cone $start]
}

set groups {}
set first_stages {}
foreach inst $flops {
    if {![dict exists $::scan_domain $inst]} {
        error "scan stitch: [$inst getName] is on neither clock"
    }
    set domain [dict get $::scan_domain $inst]
    dict lappend groups $domain $inst
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [llength [lsearch -all -inline -not [scan_cone_domains $data] $domain]]} {
        dict set first_stages $inst 1
    }
}
puts "scan stitch: [join [lmap port $::scan_clock_ports {string cat [llength [dict get $groups $port]] " flops on " $port}] {, }],\
    [dict size $first_stages] take data from another clock"

# order along columns about sqrt(3) flop pitches wide, up one and down the next, so that a chain starts and ends at the south edge
proc scan_snake {insts} {
    set points [lmap inst $insts {list {*}[scan_center $inst] $inst}]
    set points [lsort -integer -index 0 $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set pitch [expr {sqrt(3.0 * $width * $height / [llength $points])}]
    set columns [expr {max(2, 2 * round($width / $pitch / 2))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $points] / $columns}]
        set last [expr {($column + 1) * [llength $points] / $columns - 1}]
        set strip [lsort -integer -index 1 [lrange $points $first $last]]
        if {$column % 2} {
            set strip [lreverse $strip]
        }
        lappend order {*}[lmap point $strip {lindex $point 2}]
    }
    return $order
}

# the lane blocks' own chains, as the lane's chain file gives them, in lane order
proc scan_block_chains {path} {
    if {![file readable $path]} {
        error "scan stitch: no lane chain file $path"
    }
    set lengths {}
    set clocks {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+) ([0-9]+)$} $line -> index clock length inversions]} {
            dict set lengths $index [list $length $inversions]
            dict set clocks $clock 1
        }
    }
    close $file
    if {![dict size $lengths] || [dict size $clocks] != 1} {
        error "scan stitch: $path holds no chain or chains on more than one clock"
    }
    set segments {}
    foreach entry [lsort -integer -index 0 [lmap inst [plan_lanes] {list [plan_lane_index [$inst getName]] $inst}]] {
        set inst [lindex $entry 1]
        foreach index [lsort -integer [dict keys $lengths]] {
            if {[$inst findITerm "scan_in\[$index\]"] eq "NULL" || [$inst findITerm "scan_out\[$index\]"] eq "NULL"} {
                error "scan stitch: [$inst getName] has no scan port of chain $index"
            }
            lappend segments [list $inst $index {*}[dict get $lengths $index]]
        }
    }
    return $segments
}
# a level without blocks (the lane itself) has no chain file
set segments {}
if {[info exists ::env(TESS_LANE_CHAINS)]} {
    set segments [scan_block_chains $::env(TESS_LANE_CHAINS)]
}
if {[llength $segments] > $::scan_core_chains} {
    error "scan stitch: [llength $segments] lane chains for $::scan_core_chains core chains"
}

# each of the first core chains runs through one lane chain, and the first clock's flops are shared so that all
# core chains come out within one flop of each other
set total [llength [dict get $groups [lindex $::scan_clock_ports 0]]]
foreach segment $segments {
    incr total [lindex $segment 2]
}
set ::scan_segment {}
set counts {}
for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
    set count [expr {$total * ($chain + 1) / $::scan_core_chains - $total * $chain / $::scan_core_chains}]
    if {$chain < [llength $segments]} {
        set segment [lindex $segments $chain]
        dict set ::scan_segment $chain $segment
        set count [expr {$count - [lindex $segment 2]}]
        if {$count < 1} {
            error "scan stitch: lane chain of [lindex $segment 2] flops is longer than a core chain"
        }
    }
    dict set counts $chain $count
}

# the first clock's flops in stripes from west to east, matched to their scan_in pins in the same order
proc scan_port_x {name} {
    set bterm [$::scan_block findBTerm $name]
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set core [lsort -integer -index 0 [lmap inst [dict get $groups [lindex $::scan_clock_ports 0]] {list [lindex [scan_center $inst] 0] $inst}]]
set core [lmap entry $core {lindex $entry 1}]
set indices {}
for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
    lappend indices [list [scan_port_x "scan_in\[$chain\]"] $chain]
}
set indices [lmap entry [lsort -integer -index 0 $indices] {lindex $entry 1}]
set chains {}
set first 0
foreach chain $indices {
    set last [expr {$first + [dict get $counts $chain] - 1}]
    dict set chains $chain [scan_snake [lrange $core $first $last]]
    set first [expr {$last + 1}]
}
set chain $::scan_core_chains
foreach port [lrange $::scan_clock_ports 1 end] {
    dict set chains $chain [scan_snake [dict get $groups $port]]
    incr chain
}

# a chain that would end on a first stage ends on the last flop before it that isn't one
foreach chain [dict keys $chains] {
    set order [dict get $chains $chain]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [dict exists $first_stages [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan stitch: chain $chain holds only first stages"
    }
    if {$last < [llength $order] - 1} {
        puts "scan stitch: chain $chain would end on the first stage [[lindex $order end] getName], so [[lindex $order $last] getName] moves to its end"
        dict set chains $chain [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
}

# stitching
proc scan_port_net {name} {
    set bterm [$::scan_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::scan_block $name]
    }
    return [$bterm getNet]
}

proc scan_output_net {inst chain position} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $::scan_block scan_chain${chain}_$position]
    }
    return [$output getNet]
}

# the tie cells and buffers that held a scan output low go once nothing else reads them
proc scan_release {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [scan_driver $net]
        if {[llength [$net getITerms]] > ($driver ne "NULL")} {
            return
        }
        set source NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set source [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $source
    }
}

# a lane chain comes first, from the chain's scan_in pin, and the lane's scan input leaves its tie
dict for {chain order} $chains {
    set previous [scan_port_net "scan_in\[$chain\]"]
    if {[dict exists $::scan_segment $chain]} {
        lassign [dict get $::scan_segment $chain] inst index
        set input [$inst findITerm "scan_in\[$index\]"]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
        if {$old ne "NULL"} {
            scan_release $old
        }
        set output [$inst findITerm "scan_out\[$index\]"]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $::scan_block scan_chain${chain}_lane]
        }
        set previous [$output getNet]
    }
    set position 0
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [scan_output_net $inst $chain $position]
        incr position
    }
    set port [$::scan_block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan stitch: no port scan_out\[$chain\]"
    }
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        scan_release $old
    }
}

# scan_en tree: loads split by location into groups of at most scan_fanout, a buffer at the middle of each
proc scan_split {points groups} {
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {$groups / 2}]
    set cut [expr {round(double([llength $points]) * $half / $groups)}]
    return [concat [scan_split [lrange $points 0 $cut-1] $half] [scan_split [lrange $points $cut end] [expr {$groups - $half}]]]
}

proc scan_place {inst x y} {
    set core [$::scan_block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set root [$::scan_block findNet scan_en]
if {$root eq "NULL"} {
    error "scan stitch: no net scan_en"
}
set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [list {*}[scan_center [$iterm getInst]] $iterm]
    }
}
set level 0
set buffers {}
set widest 0
while {[llength $loads] > $::scan_fanout} {
    set master [[ord::get_db] findMaster [expr {$level ? $::scan_trunk_buffer : $::scan_leaf_buffer}]]
    set drivers {}
    set index 0
    foreach group [scan_split $loads [expr {([llength $loads] + $::scan_fanout - 1) / $::scan_fanout}]] {
        set buffer [odb::dbInst_create $::scan_block $master scan_enable_buffer_${level}_$index]
        set net [odb::dbNet_create $::scan_block scan_enable_${level}_$index]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach load $group {
            lassign $load load_x load_y iterm
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        scan_place $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        set widest [expr {max($widest, [llength $group])}]
        lappend drivers [list {*}[scan_center $buffer] [$buffer findITerm A]]
        incr index
        lappend buffers $buffer
    }
    set loads $drivers
    incr level
}
foreach load $loads {
    [lindex $load 2] connect $root
}
# the placer's buffer removal would fold the tree back into one net
foreach buffer $buffers {
    $buffer setDoNotTouch 1
}
global_connect
puts "scan stitch: scan_en tree of [llength $buffers] buffers on $level levels, at most $widest loads a buffer, [llength $loads] on the port"

# chain file
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# generated by flow/scan_stitch.tcl after the first global placement"
puts $file "# chain index clock length inversions, then each lane block's chain (block instance, the block's chain, its"
puts $file "# length and the inversions up to its scan output) and each flop from scan_in to scan_out with the inversions up to its output"
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set clock [dict get $::scan_domain [lindex $order 0]]
    set length [llength $order]
    set inversions 0
    set block ""
    if {[dict exists $::scan_segment $chain]} {
        lassign [dict get $::scan_segment $chain] inst index block_length block_inversions
        incr length $block_length
        set inversions $block_inversions
        set block "block [$inst getName] $index $block_length $block_inversions"
    }
    puts $file "chain $chain $clock $length [expr {$inversions + [llength $order]}]"
    if {$block ne ""} {
        puts $file $block
    }
    foreach inst $order {
        puts $file "[$inst getName] [incr inversions]"
    }
    puts "scan stitch: chain $chain on $clock, $length flops[expr {$block ne "" ? ", [lindex $block 3] of them in [lindex $block 1]" : ""}]"
}
close $file
