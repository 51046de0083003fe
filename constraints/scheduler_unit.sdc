# times in ps, capacitance in fF
# trial synthesis of the scheduler as top, with the core clock on its clk

create_clock -name clk -period 689.655 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ports
set inputs [get_ports {rst queue_available[*] queue_read_valid[*] queue_read_entry0[*] queue_read_entry1[*] credit_return[*]}]
set_input_delay -clock clk 50 $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
# the pop leaves without a register and ends in the queue's and the curve buffer's counters
set_output_delay -clock clk 150 [get_ports {queue_pop[*]}]
set_output_delay -clock clk 100 [get_ports {lane_valid[*] lane_k[*] lane_select[*] broadcast[*]}]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
