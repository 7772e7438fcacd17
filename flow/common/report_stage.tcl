# Timing, size and flavour mix of one stage's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE_SDC)

# wires as placed, as globally routed, or extracted a corner a file
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics eq "spef"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE)_$corner.spef
  }
} else {
  estimate_parasitics -$parasitics
}
if {[string index $::env(STAGE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}

set out $::env(REPORTS_DIR)/$::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells as placed: no taps, fill or decap (the tap with filler is fill), and no macros
set cells 0
set cell_area 0.0
set taps_and_macros 0.0
set flavours {L 0 R 0 SL 0}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL_WITH_FILLER)} $name]} {
    continue
  }
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    set taps_and_macros [expr {$taps_and_macros + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr masters $name
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $out.summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $taps_and_macros) / $core_area}]]
dict for {flavour count} $flavours {
  puts $summary [format "flavour_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
}
foreach corner $::env(CORNERS) {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
}
foreach corner $::env(CORNERS) {
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt
if {[string index $::env(STAGE) 0] >= 4} {
  report_clock_skew > $out.skew.txt
}

set usage [open $out.cells.txt w]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts $usage "$count $name"
}
close $usage
puts [read [open $out.summary.txt]]
