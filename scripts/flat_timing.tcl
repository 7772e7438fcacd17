# Setup and hold across both levels, flat, at the slow and fast corners of one mode

set design prs_cluster
set mode $::env(FLAT_MODE)
set corners {slow fast}
set engines $::env(FLAT_ENGINE_INSTANCES)

set inputs [list $::env(FLAT_CLUSTER_NETLIST) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_SDC)]
foreach corner $corners {
  lappend inputs $::env(FLAT_CLUSTER_SPEF_[string toupper $corner]) $::env(FLAT_ENGINE_SPEF_[string toupper $corner])
}
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL flat_timing $mode: missing [join $missing {, }]"
  exit 1
}

# libraries and netlists
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLAT_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design $design

# parasitics: the cluster's own nets, then each engine copy under its instance
foreach corner $corners {
  set upper [string toupper $corner]
  read_spef -corner $corner $::env(FLAT_CLUSTER_SPEF_$upper)
  foreach engine $engines {
    read_spef -corner $corner -path $engine $::env(FLAT_ENGINE_SPEF_$upper)
  }
}

# constraints of the mode, with the built trees
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures {}
set figures {}
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set slack [expr {[worst_slack -$side -corner $corner]}]
    set total [expr {[total_negative_slack -$side -corner $corner]}]
    report_checks -path_delay $side -corner $corner -group_path_count 10 -digits 1 \
      -format full_clock_expanded > $reports/$mode.$corner.$check.txt
    lappend figures [format "%s %s %.1f ps (TNS %.1f)" $check $corner $slack $total]
    if {$slack < 0} {
      lappend failures "$check $corner"
    }
  }
}

# every endpoint must be timed, or a missing parasitic or constraint could hide a path
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/$mode.check_setup.txt
if {[string trim [read [open $reports/$mode.check_setup.txt]]] ne ""} {
  lappend failures "unconstrained endpoints (see $reports/$mode.check_setup.txt)"
}

if {[llength $failures]} {
  puts "FAIL flat_timing $mode: [join $failures {, }]; [join $figures {, }]"
  exit 1
}
puts "PASS flat_timing $mode: [join $figures {, }]"
