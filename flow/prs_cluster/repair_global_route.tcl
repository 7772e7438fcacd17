# Timing repair on the global routes, with the port budgets at the mean
# arrival of the tree as routed
#
# Slew and load were repaired on the placement with a margin for the routes.
# Repeated on the global routes, that repair also buffers every net that
# runs into or over an engine for sharper edges, which no limit asks for: on
# the cluster it put 49,000 buffers into the spine and took the worst slack
# from -9 to -920 ps. So only timing is repaired here.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. common read_constraints.tcl]

global_route -start_incremental
set ::env(HOLD_SLACK_MARGIN) $::env(PRS_ROUTE_HOLD_MARGIN)
repair_timing_helper
detailed_placement
global_route -end_incremental

# The incremental routes of the repaired nets can leave a track of overflow
# where hold buffers went, which a full route spreads out again.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt.electrical.txt

source [file join [file dirname [info script]] .. common check_rows.tcl]
