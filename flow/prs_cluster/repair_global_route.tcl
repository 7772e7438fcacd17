# Repair on the global routes, with the port budgets at the mean arrival of
# the tree as routed
#
# Slew and load were repaired on the placement with a margin for the routes.
# Repeated on all nets of the global routes, that repair also buffers every
# net that runs into or over an engine for sharper edges, which no limit asks
# for: on the cluster it put 49,000 buffers into the spine and took the worst
# slack from -9 to -920 ps. So it runs here on the nets that need it alone.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. common read_constraints.tcl]

# Slew and load on the routes
# Nets that run at the height of the register files detour round them and
# come out twice as long as placed, and detailed routing lengthens some of
# them again. The repair takes every net whose slew on the global routes is
# over the limit less SLEW_MARGIN, or whose load is over its limit, and runs
# on these nets alone, with every other net held by dont_touch for the time.
source [file join [file dirname [info script]] .. common nets_over_slew.tcl]
set block [ord::get_db_block]
set slew_aim [expr {$::env(PRS_SLEW_LIMIT) * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set over [nets_over_slew $slew_aim -load_report [file join $::env(REPORTS_DIR) 5_1_grt.electrical_repaired.txt]]
if {[dict size $over]} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $over [$net getName]]} {
      $net setDoNotTouch 1
      lappend held [$net getName]
    }
  }
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}
utl::info FLW 940 [format "Routes: %d nets over %.0f ps of slew or over their load limit repaired alone" \
  [dict size $over] $slew_aim]

# Timing and hold
estimate_parasitics -global_routing
global_route -start_incremental
set ::env(HOLD_SLACK_MARGIN) $::env(PRS_ROUTE_HOLD_MARGIN)
repair_timing_helper {*}$::env(PRS_REPAIR_TIMING_ARGS)
detailed_placement
global_route -end_incremental

# The incremental routes of the repaired nets can leave a track of overflow
# where hold buffers went, which a full route spreads out again. That moves
# other nets too, so hold is mended once more on the new routes.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold {*}$::env(PRS_REPAIR_TIMING_ARGS)
detailed_placement
global_route -end_incremental
source [file join [file dirname [info script]] .. common recover_hold.tcl]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt.electrical.txt

source [file join [file dirname [info script]] .. common check_rows.tcl]
