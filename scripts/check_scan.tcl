# usage: openroad -exit scripts/check_scan.tcl, with LEF_FILES, DEF_FILE and SCAN_CHAINS (the chain file) in the environment,
# and SCAN_FANOUT to change the limit of scan_en loads a driver

set failures 0
set shown {}
proc fail {kind message} {
    global failures shown
    incr failures
    dict incr shown $kind
    if {[dict get $shown $kind] <= 10} {
        puts "FAIL: $message"
    }
}
proc note {message} {
    puts "  $message"
}
proc cannot_run {message} {
    puts "error: $message"
    exit 2
}

foreach name {LEF_FILES DEF_FILE SCAN_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
foreach path [concat $::env(LEF_FILES) [list $::env(DEF_FILE) $::env(SCAN_CHAINS)]] {
    if {![file readable $path]} {
        cannot_run "no file $path"
    }
}
set fanout_limit 30
if {[info exists ::env(SCAN_FANOUT)]} {
    set fanout_limit $::env(SCAN_FANOUT)
}
# chains 0 to 7 on core_clk and chain 8 on ring_clk
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 ring_clk}

# a crash or an unexpected design is no verdict
if {[catch {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    if {[catch {read_def $::env(DEF_FILE)} message]} {
        cannot_run "reading $::env(DEF_FILE): $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        cannot_run "no design in $::env(DEF_FILE)"
    }

    proc plain {name} {
        return [string map {\\ ""} $name]
    }
    proc is_scan_flop {inst} {
        return [string match SDF* [[$inst getMaster] getName]]
    }
    proc is_repeater {inst} {
        return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
    }
    proc is_inverter {inst} {
        return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
    }

    # source of a net through buffers and inverters: {port name inversions}, {pin iterm inversions} or {none {} inversions}
    proc source_of {net} {
        set inversions 0
        for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName] $inversions]
                }
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![is_repeater $inst]} {
                return [list pin $driver $inversions]
            }
            incr inversions [is_inverter $inst]
            set net [[$inst findITerm A] getNet]
        }
        return [list none {} $inversions]
    }

    proc describe {source} {
        lassign $source kind object
        switch $kind {
            port {return "port $object"}
            pin {return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"}
            default {return "nothing"}
        }
    }

    # chain file
    set chains {}
    set stream [open $::env(SCAN_CHAINS)]
    set line_number 0
    set current ""
    while {[gets $stream line] >= 0} {
        incr line_number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string match #* [lindex $fields 0]]} {
            continue
        }
        if {[lindex $fields 0] eq "chain" && [llength $fields] == 5 && [string is integer -strict [lindex $fields 1]]} {
            lassign $fields - current clock length inversions
            if {[dict exists $chains $current]} {
                cannot_run "$::env(SCAN_CHAINS):$line_number: chain $current appears twice"
            }
            dict set chains $current [dict create clock $clock length $length inversions $inversions flops {}]
        } elseif {[llength $fields] == 2 && $current ne "" && [string is integer -strict [lindex $fields 1]]} {
            dict with chains $current {
                lappend flops $fields
            }
        } elseif {[lindex $fields 0] eq "block" && [llength $fields] == 5 && $current ne "" \
                && [string is integer -strict [lindex $fields 2]] && [string is integer -strict [lindex $fields 3]] \
                && [string is integer -strict [lindex $fields 4]]} {
            dict with chains $current {
                lappend flops [lrange $fields 1 end]
            }
        } else {
            cannot_run "$::env(SCAN_CHAINS):$line_number: unparsed line"
        }
    }
    close $stream
    note "[dict size $chains] chains read from $::env(SCAN_CHAINS)"

    # clock domains, traced from the clock ports through buffers, inverters and clock gates
    puts "clocks"
    set domain {}
    foreach port {core_clk ring_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail clock "no clock port $port"
            continue
        }
        set pending [list [$bterm getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] isBlock] || ($pin eq "CLK" && [regexp {^(SDF|DFF)} $master])} {
                    if {[dict exists $domain $inst] && [dict get $domain $inst] ne $port} {
                        fail clock "[plain [$inst getName]] is clocked by both clocks"
                    }
                    dict set domain $inst $port
                } elseif {[is_repeater $inst] || ($pin eq "CLK" && [string match ICG* $master])} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                } else {
                    fail clock "$port reaches [plain [$inst getName]] ($master) at $pin"
                }
            }
        }
    }
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend scan_flops $inst
            if {![dict exists $domain $inst]} {
                fail clock "[plain [$inst getName]] is on neither clock"
            }
        }
    }
    note "[llength $scan_flops] scan flops"

    # membership, clocks and balance
    puts "chains"
    set member {}
    set core_lengths {}
    dict for {chain content} $chains {
        dict with content {}
        if {![dict exists $chain_clocks $chain]} {
            fail chain "chain $chain is not one of 0 to 8"
            continue
        }
        if {$clock ne [dict get $chain_clocks $chain]} {
            fail chain "chain $chain is on $clock, not [dict get $chain_clocks $chain]"
        }
        set listed 0
        foreach entry $flops {
            incr listed [expr {[llength $entry] == 4 ? [lindex $entry 2] : 1}]
        }
        if {$length != $listed || $length == 0} {
            fail chain "chain $chain lists $listed flops for a length of $length"
        }
        set insts {}
        set mixed 0
        foreach entry $flops {
            set name [lindex $entry 0]
            set inst [$block findInst $name]
            if {[llength $entry] == 4} {
                # a block's own chain: its scan ports, and its clock
                lassign $entry - index
                if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[$index\]"] eq "NULL" \
                        || [$inst findITerm "scan_out\[$index\]"] eq "NULL"} {
                    fail chain "chain $chain lists [plain $name] chain $index, which is no block with those scan ports"
                    set inst NULL
                } elseif {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock && $mixed < 1} {
                    fail mixed "chain $chain mixes clocks: [plain $name] is on [dict get $domain $inst]"
                    incr mixed
                }
            } elseif {$inst eq "NULL" || ![is_scan_flop $inst]} {
                fail chain "chain $chain lists [plain $name], which is no scan flop of the design"
                set inst NULL
            } else {
                dict lappend member $inst $chain
                if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock && $mixed < 1} {
                    fail mixed "chain $chain mixes clocks: [plain $name] is on [dict get $domain $inst]"
                    incr mixed
                }
            }
            lappend insts $inst
        }
        dict set chains $chain insts $insts
        if {$clock eq "core_clk"} {
            lappend core_lengths $listed
        }
    }
    foreach chain [dict keys $chain_clocks] {
        if {![dict exists $chains $chain]} {
            fail chain "chain $chain is missing"
        }
    }
    foreach inst $scan_flops {
        if {![dict exists $member $inst]} {
            fail member "[plain [$inst getName]] is on no chain"
        } elseif {[llength [dict get $member $inst]] > 1} {
            fail member "[plain [$inst getName]] is on chains [join [dict get $member $inst] { and }]"
        }
    }
    if {[llength $core_lengths]} {
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        set longest [tcl::mathfunc::max {*}$core_lengths]
        note "core_clk chains of $shortest to $longest flops"
        if {$longest - $shortest > 1} {
            fail balance "core_clk chains are unbalanced: $shortest to $longest flops"
        }
    }

    # chain ends: the last flop's data cone reaches no flop or macro on the other clock
    proc data_clocks {inst} {
        global domain
        set found {}
        set pending [list [[$inst findITerm D] getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lreplace $pending[set pending {}] end end]
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[dict exists $domain $driver]} {
                    dict set found [dict get $domain $driver] 1
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
        return [dict keys $found]
    }
    dict for {chain content} $chains {
        set last [lindex [dict get $content insts] end]
        if {$last eq "NULL" || $last eq "" || ![dict exists $domain $last] || [[$last getMaster] isBlock]} {
            continue
        }
        set own [dict get $domain $last]
        set others [lsearch -all -inline -not [data_clocks $last] $own]
        if {[llength $others]} {
            fail end "chain $chain ends on a synchronizer's first stage, [plain [$last getName]] on $own, with data from [join $others {, }]"
        }
    }

    # stitching against the chain file
    puts "stitching"
    set stitches 0
    dict for {chain content} $chains {
        if {![dict exists $content insts]} {
            continue
        }
        dict with content {}
        set expected [list port "scan_in\[$chain\]"]
        set previous_inversions 0
        set position 0
        set broken 0
        foreach inst $insts entry $flops {
            lassign $entry name inversions
            if {[llength $entry] == 4 && $inst ne "NULL"} {
                # the block's inversions are its own chain file's, so only its ports' wiring is checked here
                lassign $entry name index - inversions
                set source [source_of [[$inst findITerm "scan_in\[$index\]"] getNet]]
                if {[lrange $source 0 1] ne $expected} {
                    if {!$broken} {
                        fail stitch "chain $chain: block $position ([plain $name]) takes scan_in\[$index\] from [describe $source], not [describe $expected]"
                    }
                    incr broken
                }
                set expected [list pin [$inst findITerm "scan_out\[$index\]"]]
            } elseif {$inst ne "NULL"} {
                set source [source_of [[$inst findITerm SI] getNet]]
                set wanted [expr {($previous_inversions + [lindex $source 2] + 1) % 2}]
                if {[lrange $source 0 1] ne $expected} {
                    if {!$broken} {
                        fail stitch "chain $chain: flop $position ([plain $name]) takes SI from [describe $source], not [describe $expected]"
                    }
                    incr broken
                } elseif {$inversions % 2 != $wanted} {
                    fail stitch "chain $chain: flop $position ([plain $name]) has an inversion parity of $wanted, the file $inversions"
                    incr broken
                }
                set expected [list pin [$inst findITerm QN]]
            } else {
                set expected [list none {}]
            }
            set previous_inversions $inversions
            incr position
            incr stitches
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail stitch "chain $chain: no scan_out\[$chain\]"
            continue
        }
        set source [source_of [$port getNet]]
        if {[lrange $source 0 1] ne $expected} {
            fail stitch "chain $chain: scan_out\[$chain\] comes from [describe $source], not [describe $expected]"
        } elseif {($previous_inversions + [lindex $source 2]) % 2 != $inversions % 2} {
            fail stitch "chain $chain: scan_out\[$chain\] has the wrong inversion parity against the file's $inversions"
        }
        if {$broken > 1} {
            fail stitch "chain $chain: [expr {$broken - 1}] more flops differ from the file"
        }
    }
    note "$stitches stitches checked"

    # scan enable: every SE on scan_en through buffers and an even number of inverters, and each driver within the fanout limit
    puts "scan enable"
    set off_enable 0
    foreach inst $scan_flops {
        set source [source_of [[$inst findITerm SE] getNet]]
        if {[lrange $source 0 1] ne {port scan_en} || [lindex $source 2] % 2} {
            fail enable "SE of [plain [$inst getName]] is off scan_en ([describe $source])"
            incr off_enable
        }
    }
    set enable [$block findBTerm scan_en]
    set drivers 0
    set widest 0
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        fail enable "no port scan_en"
    } else {
        set pending [list [$enable getNet]]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lreplace $pending[set pending {}] end end]
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "INPUT"} {
                    incr loads
                }
            }
            set widest [expr {max($widest, $loads)}]
            incr drivers
            if {$loads > $fanout_limit} {
                fail fanout "scan_en net [plain [$net getName]] drives $loads loads, above $fanout_limit"
            }
        }
    }
    note "$off_enable SE pins off scan_en, $drivers scan_en drivers, at most $widest loads on one (limit $fanout_limit)"
} message]} {
    cannot_run $message
}

dict for {kind count} $shown {
    if {$count > 10} {
        puts "FAIL: [expr {$count - 10}] more of kind $kind"
    }
}
puts "scan check: [expr {$failures ? {FAIL} : {PASS}}] ($failures failures)"
exit [expr {$failures ? 1 : 0}]
