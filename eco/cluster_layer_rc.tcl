# Layer RC of the kit update, with the cluster's grid layers

source $::env(ECO_KIT)/setRC.tcl

# The update leaves M8 and M9 as they are, and the kit gives them no
# resistance: the extraction rules' values, as in the base flow's layer_rc.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
