# Margins of the paths between clk and aclk, in one mode at one corner

proc fail {text} {
  puts "FAIL crossings $::env(CROSSING_MODE) $::env(CROSSING_CORNER): $text"
  exit 1
}

foreach file [list $::env(CROSSING_DATABASE) $::env(CROSSING_SPEF) $::env(CROSSING_SDC) {*}$::env(CROSSING_LIBS)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

foreach lib $::env(CROSSING_LIBS) {
  read_liberty $lib
}
read_db $::env(CROSSING_DATABASE)
set ::env(SIGNOFF_MODE) $::env(CROSSING_MODE)
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_SPEF)

# The constraints leave their own variables at the top level, so ours are
# set only once they are read.
if {![info exists ::pin_skew]} {
  fail "$::env(CROSSING_SDC) sets no pin_skew"
}
puts "pin skew $::pin_skew ps"
set mode $::env(CROSSING_MODE)
set corner $::env(CROSSING_CORNER)
set reports $::env(CROSSING_OUT)/$mode.$corner
file mkdir $reports

# Every driver needs its extracted wires. Only an output that drives nothing,
# such as an unused spare's or a half adder's unused carry, may go without.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set handle [open $reports/annotation.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found ([0-9]+) unannotated drivers\.(.*)Found ([0-9]+) partially} $annotation -> count drivers partial]} {
  fail "no annotation counts in $reports/annotation.txt"
}
set bare {}
foreach name [split [string trim $drivers] \n] {
  set pin [get_pins -quiet [string trim $name]]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare [string trim $name]
  }
}
if {[llength $bare] || $partial} {
  fail "[llength $bare] drivers with loads and without wires, first [lindex $bare 0], $partial in part,\
    see $reports/annotation.txt"
}
puts "annotation: $count drivers without wires, none of them with a load"

# Worst path between registers and macros
# The search takes every path launched by one clock and captured by the other.
# Ports timed against either clock and clock gating checks are left out, and
# counted in the log.
proc worst_crossing {launch capture check} {
  set side [dict get {setup max hold min} $check]
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set ends [dict create]
  set left_out 0
  set worst ""
  set listing [open $::reports/$launch.$capture.$check.ends w]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![$path is_check] || [$path is_gated_clock] || [get_property $start is_port] || [get_property $end is_port]} {
      incr left_out
      continue
    }
    dict set ends [get_full_name $end] 1
    puts $listing [format "%8.1f  %s  %s" [get_property $path slack] [get_full_name $end] [get_full_name $start]]
    if {$worst eq ""} {
      set worst $path
    }
  }
  close $listing
  puts "$launch to $capture $check: [llength $paths] paths, $left_out of them from or to ports or clock gates"
  if {$worst eq ""} {
    fail "no $check path between registers from $launch to $capture"
  }

  # The margin on the path is read from its report, which also shows that
  # the search and the report agree on the path.
  set slack [get_property $worst slack]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set report $::reports/$launch.$capture.$check.txt
  report_checks -from [$start instance] -to $end -path_delay $side -format full_clock_expanded -digits 2 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-clock )?(?:clock )?uncertainty\s*$} $text -> uncertainty]} {
    fail "no clock uncertainty in $report"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $text -> reported]} {
    fail "no slack in $report"
  }
  if {abs($reported - $slack) > 0.01} {
    fail "$report reads slack $reported ps, the search $slack ps"
  }
  return [list $slack [expr {abs($uncertainty)}] [dict size $ends] [get_full_name $end] [get_full_name $start]]
}

# Slack of each crossing
set slacks [dict create]
foreach {launch capture} {clk aclk aclk clk} {
  foreach check {setup hold} {
    lassign [worst_crossing $launch $capture $check] slack uncertainty ends end start
    dict set slacks $launch>$capture.$check $slack
    puts [format "crossing %s %s %s>%s %s %+.1f %.1f %d %s %s" $mode $corner $launch $capture $check \
      $slack $uncertainty $ends $end $start]
  }
}

# Pin skew that the cluster takes
# A late aclk pin delays every aclk register alike, so it takes slack from the
# hold checks into aclk and the setup checks out of it, and an early one the
# other two. The constraints already charge pin_skew to every crossing.
foreach {side checks} {late {clk>aclk.hold aclk>clk.setup} early {aclk>clk.hold clk>aclk.setup}} {
  set binding [lindex [lsort -real -index 1 [lmap check $checks {list $check [dict get $slacks $check]}]] 0]
  lassign $binding check slack
  puts [format "skew %s %s %s %+.1f %s" $mode $corner $side [expr {$pin_skew + $slack}] $check]
}

set failed [dict keys [dict filter $slacks script {check slack} {expr {$slack < 0}}]]
if {[llength $failed]} {
  puts "FAIL crossings $mode $corner: below 0 at a pin skew of $pin_skew ps: [join $failed {, }]"
  exit 1
}
puts "PASS crossings $mode $corner: every crossing slack >= 0 at a pin skew of $pin_skew ps"
