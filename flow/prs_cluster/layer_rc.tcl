# Layer resistance and capacitance for estimates, with the grid's top layers

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal wires as M4 and M5
# The platform's signal figure (32 ohm/um) is that of M2 and M3. The long nets
# of the cluster, the PHV returns, the header broadcast and the table buses,
# run 140 to 255 um a bit and mostly on M4 to M7, and repaired against that
# figure at placement their repeaters stood 45 to 57 um apart (Trace 1). The
# global routes and the extracted routes take each layer's own values, so the
# later repairs still see the short nets' wires on M2 and M3 as they are.
set_wire_rc -signal -layers {M4 M5}

# The kit leaves M8 and M9 without resistance, which stops any drop analysis of the grid.
# These are the extraction rules' values; no signal runs there, so capacitance stays out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
