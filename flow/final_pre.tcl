# the platform gives the top straps no resistance, which stops the drop analysis of the final report;
# these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
