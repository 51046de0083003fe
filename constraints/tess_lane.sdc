# times in ps, capacitance in fF
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "tess_lane.sdc: unknown mode $mode"
}

# clock
if {$mode eq "func"} {
    set core_period 689.655
} else {
    set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# shift holds scan_en high and func holds it low, which selects the mode's paths at every scan flop and clock gate
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# the top's share of each port path, which leaves the lane the register at its edge and the wire to it
set input_budget 400
set output_budget 400

# slot, records and control, west
set lane_inputs [get_ports {rst gate_force in_valid in_k[*] in_select[*] in_records[*]}]
set_input_delay {*}$core_outside -max $input_budget $lane_inputs
# The top's clock check holds every register that drives these pins to 15 ps or less ahead of the lane's mean clock
# arrival. No flop of the kit switches within 21.1 ps of its clock at FF with the early derate (DFFHQNx1 SLVT), so
# even with 5 ps kept for the derates on the top's branch to the lane's clock pin the data holds until the mean
set_input_delay {*}$core_outside -min 0 $lane_inputs

# vertex output, east
set lane_outputs [get_ports {out_valid out_vertex[*]}]
set_output_delay {*}$core_outside -max $output_budget $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# scan chains, both on core_clk
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
if {$mode eq "func"} {
    # scan_en is held low in func, so scan data is never shifted at the core clock rate.
    # Setup is left to mode shift, and hold stays checked
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # scan_out only follows the last flop of each chain, which func never reads
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
