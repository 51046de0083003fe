# the top's placement repair, then a buffer again at every signal port whose buffer the repair took away or never
# had, kept by set_dont_touch through the later repairs. The flow buffers the ports before global placement, but
# the repair rebuilt vout_ready's two loads and removed its buffer, which left the port on logic (ci-18)
source [file join [file dirname [info script]] repair.tcl]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc port_buffered {net direction} {
    foreach iterm [$net getITerms] {
        set buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
        if {$direction eq "INPUT" && !$buffer} {
            return 0
        }
        if {$direction eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} {
            return 0
        }
    }
    return 1
}
set added {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports $name] >= 0 ||
        [lsearch -exact $::env(TESS_STATIC_PORTS) $name] >= 0 ||
        ![llength [$net getITerms]] || [port_buffered $net [$bterm getIoType]]} {
        continue
    }
    set buffer [insert_buffer -buffer_cell $::env(TESS_PORT_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_full_name $buffer]
    lappend added $name
}
puts "port buffers: [llength $added] added ([join $added {, }])"
