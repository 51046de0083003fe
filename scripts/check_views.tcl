foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

proc write_port_slacks {path} {
    set channel [open $path w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        puts $channel "port $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
    }
    close $channel
}

set module [expr {[info exists ::env(VIEWS_CHECK_MODULE)] ? $::env(VIEWS_CHECK_MODULE) : "tess"}]

switch $::env(VIEWS_CHECK_STEP) {
    block {
        # the routed block at one corner, with the mode's own constraints
        read_db $::env(FINAL_ODB)
        read_spef $::env(SPEF_FILE)
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        write_sdc $::env(OUT).sdc

        # early and late arrival at each clock's reference register, which the port budgets count from
        set channel [open $::env(OUT).sdc]
        set constraints [read $channel]
        close $channel
        set clocks {}
        set pattern {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
        foreach {match clock reference} [regexp -all -inline -- $pattern $constraints] {
            dict set clocks $clock $reference
        }
        set channel [open $::env(OUT).txt w]
        dict for {clock reference} $clocks {
            with_output_to_variable arrival [list report_arrival -digits 6 [get_pins $reference]]
            if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $arrival match early late]} {
                puts "error: no arrival of $clock at $reference"
                exit 2
            }
            puts $channel "clock $clock $early $late $reference"
        }
        close $channel

        # the top level's registers share no part of the block's tree, so the block gets no reconvergence credit either
        set ::sta_crpr_enabled 0
        write_port_slacks $::env(OUT).slacks
    }
    model {
        # the timing model alone in a wrapper, under the block's port budgets moved to its clock pins
        read_liberty $::env(MODEL_FILE)
        read_verilog $::env(WRAPPER_VERILOG)
        link_design ${module}_wrapper
        read_sdc $::env(WRAPPER_SDC)
        write_port_slacks $::env(OUT).slacks
    }
    netlist {
        read_verilog $::env(NETLIST_FILE)
        link_design $module
        read_spef $::env(SPEF_FILE)

        # a driver without parasitics fails unless its net has no load at all
        with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        set outputs {}
        foreach port [all_outputs] {
            dict set outputs [get_full_name $port] 1
        }
        set missing 0
        set unloaded 0
        foreach line [split $report "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            # a pin left open in the netlist gives the null handle NULL for its net
            set net [get_nets -quiet -of_objects $pin]
            set loads 0
            if {$net ni {"" NULL}} {
                foreach other [get_pins -quiet -of_objects $net] {
                    if {[get_property $other direction] in {input inout}} {
                        incr loads
                    }
                }
                if {[dict exists $outputs [get_full_name $net]]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                incr unloaded
            } else {
                if {$missing < 10} {
                    puts "unannotated net: [get_full_name $net] (driver $name, $loads loads)"
                }
                incr missing
            }
        }
        puts "unannotated nets with loads: $missing"
        puts "unannotated drivers without loads: $unloaded"

        puts "constraints begin"
        if {[catch {read_sdc $::env(SDC_FILE)} message]} {
            puts "constraints error: $message"
        }
        puts "constraints end"
    }
}
puts "views check step $::env(VIEWS_CHECK_STEP) finished"
