# Repair on the global routes, with the port budgets at the mean arrival of
# the tree as routed, which the stage's own repair would take from the tree
# as placed
estimate_parasitics -global_routing
source [file join [file dirname [info script]] read_constraints.tcl]

global_route -start_incremental
repair_design_helper
repair_timing_helper {*}$::env(PRS_REPAIR_TIMING_ARGS)
detailed_placement
global_route -end_incremental

# The incremental routes of the repaired nets can leave a track of overflow
# where hold buffers went, which a full route spreads out again.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
source [file join [file dirname [info script]] recover_hold.tcl]

source [file join [file dirname [info script]] check_rows.tcl]
