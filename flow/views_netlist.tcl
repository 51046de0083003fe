read_db $::env(FINAL_ODB)

# every instance, fillers, decaps and taps included, with its supply pins
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)
