# Layer resistance and capacitance for estimates, with the grid's top layers

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit leaves M8 and M9 without resistance, which stops any drop analysis of the grid.
# These are the extraction rules' values; no signal runs there, so capacitance stays out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
