# Violations in a DRC report of the router

# count of violations, in the route stage's report unless another is named
proc route_violations {{report ""}} {
  if {$report eq ""} {
    set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
  }
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}
