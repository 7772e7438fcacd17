# Cluster clock tree, after it is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# arrivals of the spine's own registers, the engines and aclk; the late
# arrival is the slow corner's, the early one the fast corner's
proc register_arrivals {clock {property arrival_max_rise}} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin $property]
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

# aclk delayed to the table copy
# The two clocks are timed together and every crossing is a same-edge check.
# The tree builder balances each clock alone, and the aclk tree, which serves
# 190 registers, comes out far shorter. Buffers at its root, where the trunk
# from the south channel enters the spine, make up the difference. They aim
# PRS_ACLK_LEAD ahead of the table copy registers, which take the 140 bits
# that cross from aclk and sit behind their gate some 40 ps after the spine's
# mean; only the two toggles and the read data cross back. The aim is taken
# at the fast corner, where hold is decided: the delay buffers gain less there
# than the tree does.
proc fast_mean {pattern} {
  set arrivals [lmap pin [get_pins -quiet $pattern] { get_property $pin arrival_min_rise }]
  if {![llength $arrivals]} {
    utl::error FLW 936 "Clock: no clock pins match $pattern"
  }
  mean $arrivals
}
set aclk_aim [expr {[fast_mean $::env(PRS_ACLK_AIM_PINS)] - $::env(PRS_ACLK_LEAD)}]
set aclk_fast [register_arrivals aclk arrival_min_rise]
set aclk_net [[$block findBTerm aclk] getNet]
set first_buffer ""
foreach iterm [$aclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set first_buffer [$iterm getInst]
  }
}
lassign [$first_buffer getLocation] root_x root_y
set delay_buffers 0
while {[mean $aclk_fast] < $aclk_aim - $::env(PRS_ACLK_TOLERANCE)} {
  set buffer [insert_buffer -buffer_cell $::env(PRS_ACLK_DELAY_BUFFER) -net [$aclk_net getName] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name aclk_delay -net_name aclk_delay]
  incr delay_buffers
  if {$delay_buffers > 40} {
    utl::error FLW 934 "Clock: 40 buffers do not bring aclk to the table copy"
  }
  estimate_parasitics -placement
  set aclk_fast [register_arrivals aclk arrival_min_rise]
}
utl::info FLW 935 [format "Clock: %d buffers at the aclk root bring its registers to %.1f ps on average at the fast corner, for an aim of %.1f" \
  $delay_buffers [mean $aclk_fast] $aclk_aim]

# Register file clocks, scheduled early
# The files want 50 ps of hold, and their write data come from the hdr_
# ports, whose hold budget counts from the spine's mean arrival, and from the
# engines' output registers, which the engines' views launch at that mean.
# Balanced with the spine, each of the 6,000 write data pins took about five
# hold buffers. Each file's write clock buffer is fed instead from the net of
# the register tree that brings the file nearest to its aim before the
# spine's mean at the fast corner, where hold is decided. The write side pays
# that time from its setup slack.
proc tree_nets {root_net} {
  set nets {}
  set pending [list [list $root_net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net level
    set pending [lrange $pending 0 end-1]
    lappend nets [list $net $level]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      }
    }
  }
  return $nets
}

proc net_driver_arrival {net {property arrival_min_rise}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$iterm getName]] $property]
    }
  }
  return ""
}

proc nearest_pin {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  return $nearest
}

# latest arrival at a buffer's loads, at the fast corner and at the slow one
proc file_arrivals {buffer} {
  estimate_parasitics -placement
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  lmap property {arrival_min_rise arrival_max_rise} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin $property }]
  }
}

set clk_mean [mean [register_arrivals clk arrival_min_rise]]
set slow_floor [expr {[mean $clk_arrivals] - $::env(PRS_FILE_CLOCK_SLOW_LIMIT)}]
set clock_net [[$block findBTerm clk] getNet]
set candidates_all {}
foreach entry [tree_nets $clock_net] {
  lassign $entry net level
  if {$level < 2 || [string match clknet_clock_* [$net getName]]} {
    continue
  }
  lappend candidates_all [list $net [net_driver_arrival $net]]
}
set feeder_master [[ord::get_db] findMaster $::env(PRS_MACRO_CLOCK_BUFFER)]

# The tree builder copies some of the file buffers, so the drivers are read
# off the files' write clock pins. The read clocks stay with the spine, whose
# registers take the read data. Both buffers keep a file's read and write
# apart in time, which is safe because neither the FIFO nor the reorder
# buffer reads an entry at the edge that writes it.
set file_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach iterm [[[$inst findITerm wclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set file_buffers [[$iterm getInst] getName] [$inst getName]
    }
  }
}

# Each write clock buffer gets a feeder of its own, placed at the nearest pin
# of a tree net that arrives well before the aim, and delay buffers beside the
# file make up the rest. Taken from the tree net alone, the FIFO files landed
# 13 to 39 ps after their aim at the fast corner on route 15.
#
# The reorder files stay on their leaves where these land near the spine's
# mean. Their write data are the PHV returns, whose setup at the slow corner
# had 54 ps on route 15, and a write clock taken early at the fast corner
# comes some 1.7 times as early at the slow one. In Base 5's first cluster
# build the leaves landed 33 ps after the mean (3 ps on route 24), and the
# PHV returns took 1,877 hold buffers: a file whose leaf lands more than
# PRS_REORDER_CLOCK_LATE after the mean is fed like a FIFO file, aimed at the
# mean.
foreach name [lsort [dict keys $file_buffers]] {
  set file [dict get $file_buffers $name]
  set buffer [$block findInst $name]
  if {[string match *u_fifo* $file]} {
    set aim [expr {$clk_mean - $::env(PRS_FIFO_CLOCK_EARLY)}]
  } elseif {[string match *u_reorder* $file] && [lindex [file_arrivals $buffer] 0] > $clk_mean + $::env(PRS_REORDER_CLOCK_LATE)} {
    set aim $clk_mean
  } else {
    continue
  }
  lassign [$buffer getLocation] x y
  set old_net [[$buffer findITerm A] getNet]

  # tree nets early enough for the feeder's wire, the eight nearest
  set near {}
  foreach entry $candidates_all {
    lassign $entry net arrival
    if {$arrival ne "" && $arrival < $aim - $::env(PRS_FILE_CLOCK_ROOM)} {
      lappend near [list {*}[nearest_pin $net $x $y] [$net getName]]
    }
  }
  if {![llength $near]} {
    utl::warn FLW 937 "Clock: no tree net arrives before the aim of $name, left on [$old_net getName]"
    continue
  }
  set feeder [odb::dbInst_create $block $feeder_master ${name}_feed]
  set feeder_net [odb::dbNet_create $block clknet_${name}_feed]
  $feeder_net setSigType CLOCK
  [$feeder findITerm Y] connect $feeder_net
  $feeder setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feeder_net

  # the nearest net that lands before the aim, or the least late one
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 [lsort -dictionary -index 3 $near]] 0 7] {
    lassign $candidate distance pin_x pin_y net_name
    set net [$block findNet $net_name]
    [$feeder findITerm A] disconnect
    $feeder setLocation $pin_x $pin_y
    [$feeder findITerm A] connect $net
    set late [expr {[lindex [file_arrivals $buffer] 0] - $aim}]
    set miss [expr {max($late, 0)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $candidate
      set best_miss $miss
    }
  }
  lassign $best distance pin_x pin_y net_name
  set net [$block findNet $net_name]
  [$feeder findITerm A] disconnect
  $feeder setLocation $pin_x $pin_y
  [$feeder findITerm A] connect $net

  # Delay beside the file until the next buffer would overshoot the aim, and
  # on until the file is within PRS_FILE_CLOCK_SLOW_LIMIT of the spine's mean
  # at the slow corner. The FIFO's write enable comes from the hdr_ ports
  # through logic: with the files up to 137 ps ahead at the slow corner, it
  # missed setup by 1.7 ps after the kit update ECO.
  lassign [file_arrivals $buffer] fast slow
  set step 15.0
  set delays 0
  while {($aim - $fast > $step / 2 || $slow < $slow_floor) && $delays < $::env(PRS_FILE_CLOCK_DELAYS)} {
    set input_net [[$buffer findITerm A] getNet]
    insert_buffer -buffer_cell $::env(PRS_FILE_CLOCK_DELAY_BUFFER) -net [$input_net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_delay -net_name clknet_${name}_delay
    incr delays
    set before $fast
    lassign [file_arrivals $buffer] fast slow
    set step [expr {max($fast - $before, 1.0)}]
  }

  # Timing repair would otherwise clone the buffers back onto a leaf.
  set chain_net [[$buffer findITerm A] getNet]
  while {$chain_net ne $net} {
    $chain_net setDoNotTouch 1
    foreach iterm [$chain_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    $driver setDoNotTouch 1
    set chain_net [[$driver findITerm A] getNet]
  }
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
  if {$slow < $slow_floor} {
    utl::warn FLW 948 [format "Clock: %s lands %.1f ps before the spine's mean at the slow corner after %d delay buffers" \
      $name [expr {[mean $clk_arrivals] - $slow}] $delays]
  }
  utl::info FLW 938 [format "Clock: %s from %s, %.1f um away, %d delay buffers, %.1f ps at the fast corner for an aim of %.1f, %.1f ps at the slow one" \
    $name [$net getName] [expr {double($distance) / $dbu}] $delays $fast $aim $slow]
}
estimate_parasitics -placement

# register files against the spine's registers
set regfile_arrivals {}
foreach name $::regfile_clock_buffers {
  lappend regfile_arrivals [get_property [get_pins $name/Y] arrival_max_rise]
}
utl::info FLW 933 [format "Clock: %d register file buffers drive at %.1f to %.1f ps at the slow corner" \
  [llength $regfile_arrivals] [tcl::mathfunc::min {*}$regfile_arrivals] [tcl::mathfunc::max {*}$regfile_arrivals]]

global_connect
detailed_placement

# scan chains against the tree, clk chains first, then the aclk chain
set ::scan_chain_clocks {}
for {set chain 0} {$chain < $::env(SCAN_CLK_CHAINS)} {incr chain} {
  dict set ::scan_chain_clocks [expr {$::env(SCAN_CLK_FIRST) + $chain}] clk
}
dict set ::scan_chain_clocks $::env(SCAN_ACLK_BIT) aclk
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# timing against the built tree
source [file join [file dirname [info script]] .. common read_constraints.tcl]
estimate_parasitics -placement
repair_timing_helper {*}$::env(PRS_REPAIR_TIMING_ARGS)
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] .. common check_rows.tcl]
