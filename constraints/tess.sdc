# times in ps, capacitance in fF
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "tess.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
    set core_period 689.655
    set ring_period 5000
} else {
    set core_period 10000
    set ring_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
if {$mode eq "func"} {
    set test_value 0
} else {
    set test_value 1
}
# shift holds scan_en high and func holds it low, which selects the mode's paths at every scan flop and clock gate
set_case_analysis $test_value [get_ports scan_en]
# scan_mode selects the reset synchronizer bypass, high in shift and low in func
set_case_analysis $test_value [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# curve input, west
set_input_delay {*}$core_outside -max 310 [get_ports {cin_valid cin_data[*] cin_tag[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cin_valid cin_data[*] cin_tag[*]}]
set_output_delay {*}$core_outside -max 310 [get_ports cin_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cin_ready]

# vertex output, east
set_output_delay {*}$core_outside -max 345 [get_ports {vout_valid vout_data[*] vout_mask[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {vout_valid vout_data[*] vout_mask[*]}]
set_input_delay {*}$core_outside -max 345 [get_ports vout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vout_ready]

# register ring, north
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains 0 to 7 on core_clk, chain 8 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]
if {$mode eq "func"} {
    # scan_en is held low in func, so scan data is never shifted at the core clock rate.
    # Setup is left to mode shift, and hold stays checked
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # scan_out only follows the last flop of each chain, which func never reads
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# clock crossings
# the clocks are asynchronous and every crossing into ring_clk is a two-flop synchronizer or a word held
# by the handshake, so it is bounded by one ring_clk period instead of a setup check
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# crossings into core_clk are synchronized or held alike, so one core_clk period bounds them
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the ring side samples the core's request and words only after synchronizing, so hold has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the core side samples the ring's request and words only after synchronizing, so hold has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core reset
# an arrival at the clock edge gives the timer a start for the bound below
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
# core_rst_n is asserted at any time and enters the reset synchronizer (bypassed in test modes),
# so it is bounded by one core_clk period instead of a clocked budget
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# an asynchronous input has no hold relation to core_clk at the synchronizer
set_false_path -hold -from [get_ports core_rst_n]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register file has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
