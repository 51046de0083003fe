# times in ps, capacitance in fF
# trial synthesis of the coefficient unit as top, with the core clock on its clk

create_clock -name clk -period 689.655 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ports
set inputs [get_ports {rst gate_force scan_en in_valid in_record[*] count_valid count[*]}]
set_input_delay -clock clk 60 $inputs
set_output_delay -clock clk 100 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
