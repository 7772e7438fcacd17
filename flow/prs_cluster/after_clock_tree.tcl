# Cluster clock tree, after it is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# arrivals of the spine's own registers, the engines and aclk
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![get_property [$pin instance] is_macro] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}
set clk_arrivals [register_arrivals clk]
set aclk_arrivals [register_arrivals aclk]
set engine_arrivals {}
foreach engine {u_engine_sw u_engine_nw u_engine_se u_engine_ne} {
  lappend engine_arrivals [format %.1f [get_property [get_pins $engine/clk] arrival_max_rise]]
}
utl::info FLW 932 [format "Clock: %d clk registers at %.1f ps on average (%.1f to %.1f), %d aclk registers at %.1f, engine pins at %s, slow corner" \
  [llength $clk_arrivals] [mean $clk_arrivals] [tcl::mathfunc::min {*}$clk_arrivals] [tcl::mathfunc::max {*}$clk_arrivals] \
  [llength $aclk_arrivals] [mean $aclk_arrivals] $engine_arrivals]

# aclk delayed to clk
# The two clocks are timed together and every crossing is a same-edge check,
# so the aclk tree must reach its registers when the clk tree reaches its own.
# The tree builder balances each clock alone, and the aclk tree, which serves
# 190 registers, comes out far shorter. Buffers at its root, where the trunk
# from the south channel enters the spine, make up the difference.
set aclk_net [[$block findBTerm aclk] getNet]
set first_buffer ""
foreach iterm [$aclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set first_buffer [$iterm getInst]
  }
}
lassign [$first_buffer getLocation] root_x root_y
set delay_buffers 0
while {[mean $aclk_arrivals] < [mean $clk_arrivals] - $::env(PRS_ACLK_TOLERANCE)} {
  set buffer [insert_buffer -buffer_cell $::env(PRS_ACLK_DELAY_BUFFER) -net [$aclk_net getName] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name aclk_delay -net_name aclk_delay]
  incr delay_buffers
  if {$delay_buffers > 40} {
    utl::error FLW 934 "Clock: 40 buffers do not bring aclk to clk"
  }
  estimate_parasitics -placement
  set aclk_arrivals [register_arrivals aclk]
}
utl::info FLW 935 [format "Clock: %d buffers at the aclk root bring its registers to %.1f ps on average" \
  $delay_buffers [mean $aclk_arrivals]]

# register files against the spine's registers
set regfile_arrivals {}
foreach name $::regfile_clock_buffers {
  lappend regfile_arrivals [get_property [get_pins $name/Y] arrival_max_rise]
}
utl::info FLW 933 [format "Clock: %d register file buffers drive at %.1f to %.1f ps at the slow corner" \
  [llength $regfile_arrivals] [tcl::mathfunc::min {*}$regfile_arrivals] [tcl::mathfunc::max {*}$regfile_arrivals]]

global_connect
detailed_placement

# timing against the built tree
source [file join [file dirname [info script]] .. common read_constraints.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] .. common check_rows.tcl]
