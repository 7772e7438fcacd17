# Setup and hold across both levels, flat, in one mode at one corner

set design prs_cluster
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set engines $::env(FLAT_ENGINE_INSTANCES)

set inputs [list $::env(FLAT_CLUSTER_NETLIST) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_SDC) \
  $::env(FLAT_CLUSTER_SPEF) $::env(FLAT_ENGINE_SPEF)]
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL flat_timing $mode $corner: missing [join $missing {, }]"
  exit 1
}

# libraries and netlists of the one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design $design

# parasitics: the cluster's own nets, then each engine copy under its instance
read_spef $::env(FLAT_CLUSTER_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# constraints of the mode, with the built trees
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Port paths count from the mean clock arrival over every register read here,
# the engines' too, while the cluster's own sign-off counts them from the
# cluster's registers and judges them. They are grouped apart and reported,
# and the verdict rests on the paths between registers and macros.
group_path -name ports_in -from [all_inputs]
group_path -name ports_out -to [all_outputs]

proc group_slack {group side} {
  set paths [find_timing_paths -path_group $group -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures {}
set figures {}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 10 -digits 1 \
    -format full_clock_expanded > $reports/$mode.$corner.$check.txt
  foreach group {clk aclk ports_in ports_out} {
    set slack [group_slack $group $side]
    if {$slack eq ""} {
      lappend figures "$check $group none"
      continue
    }
    lappend figures [format "%s %s %.1f ps" $check $group $slack]
    if {$slack < 0 && $group in {clk aclk}} {
      lappend failures "$check $group"
    }
  }
}

# every endpoint must be timed, or a missing parasitic or constraint could hide a path
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/$mode.$corner.check_setup.txt
if {[string trim [read [open $reports/$mode.$corner.check_setup.txt]]] ne ""} {
  lappend failures "unconstrained endpoints (see $reports/$mode.$corner.check_setup.txt)"
}

if {[llength $failures]} {
  puts "FAIL flat_timing $mode $corner: [join $failures {, }]; [join $figures {, }]"
  exit 1
}
puts "PASS flat_timing $mode $corner: [join $figures {, }]"
