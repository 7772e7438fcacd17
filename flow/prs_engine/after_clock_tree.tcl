# Engine clock tree, after it is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The free clock must still reach exactly the root gate and the free ring.
set free {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend free [$inst getName]
    }
  }
}
if {[lsort $free] ne $::free_ring} {
  utl::error FLW 912 "Clock: the free clock reaches [llength $free] cells, not the [llength $::free_ring] of the netlist"
}
utl::info FLW 913 "Clock: the free clock reaches the same [llength $free] cells as before the tree"

# Macro clock pins
#
# The macros want 50 ps of hold, which padding would have to add on each of
# their 1,900 inputs. Their clock comes earlier instead: every group of clock
# pins within 10 um gets a buffer of its own beside it, fed from the net of the
# register tree behind the same gate that brings it nearest to
# PRS_MACRO_CLOCK_EARLY before the registers' mean arrival at the slow corner.
# The read paths gain that time, and the write and address paths, which have
# over half a cycle to spare, lose it. Of the nets that arrive early enough
# (all, if none does), the eight nearest are tried. The north tables lie
# 100 um and more from any register, so their wire eats most of the gain.
estimate_parasitics -placement
set ::macro_clock_buffers {}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![get_property [$pin instance] is_macro] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(PRS_MACRO_CLOCK_EARLY)}]
utl::info FLW 916 [format "Clock: %d registers arrive at %.1f ps on average at the slow corner, macros aim at %.1f" \
  [llength $arrivals] [expr {$target + $::env(PRS_MACRO_CLOCK_EARLY)}] $target]

# pins in groups, by driver and place
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry pin_name driver_name
  set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_driver group_x group_y members
    if {$group_driver eq $driver_name && abs($group_x - $x) + abs($group_y - $y) <= 10 * $dbu} {
      lset groups $index 3 [concat $members [list $pin_name]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $driver_name $x $y [list $pin_name]]
  }
}

proc latest_arrival {pins} {
  estimate_parasitics -placement
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

# a clock buffer at x y (dbu) with a net of its own on its output, named
# apart from the buffer, since a netlist cannot hold a wire and a cell of one name
proc clock_buffer {name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PRS_MACRO_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The gate's own net and the first level of the tree are left out, because
# their drivers carry the whole tree. A net more than 40 um away is reached
# through a second buffer at its nearest pin, so that the long wire loads that
# buffer and not the tree.
set reach [expr {40 * $dbu}]

foreach group $groups {
  lassign $group driver_name x y members
  set buffer [clock_buffer macro_clock_[llength $::macro_clock_buffers] $x $y]
  lappend ::macro_clock_buffers [$buffer getName]
  foreach name $members {
    [sta::sta_to_db_pin [get_pins $name]] connect [[$buffer findITerm Y] getNet]
  }
  set loads [lmap name $members { get_pins $name }]
  set feeder [clock_buffer [$buffer getName]_feed $x $y]

  # nets of the tree that arrive before the aim, else all, by distance
  set candidates {}
  set early_candidates {}
  set pending [list [list [[sta::sta_to_db_pin [get_pins $driver_name]] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] tree_net level
    set pending [lrange $pending 0 end-1]
    set nearest ""
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      } elseif {[string match clkbuf* [$inst getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      }
      set box [$inst getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_at [list $pin_x $pin_y]
      }
    }
    if {$level >= 2} {
      lappend candidates [list $nearest $tree_net {*}$nearest_at]
      if {$arrival < $target - 10} {
        lappend early_candidates [list $nearest $tree_net {*}$nearest_at]
      }
    }
  }
  if {[llength $early_candidates]} {
    set candidates $early_candidates
  }

  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 7] {
    lassign $candidate distance tree_net pin_x pin_y
    if {$distance > $reach} {
      $feeder setLocation $pin_x $pin_y
      [$feeder findITerm A] connect $tree_net
      [$buffer findITerm A] connect [[$feeder findITerm Y] getNet]
    } else {
      [$feeder findITerm A] disconnect
      [$buffer findITerm A] connect $tree_net
    }
    set miss [expr {abs([latest_arrival $loads] - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $candidate
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    utl::error FLW 914 "Clock: no register tree behind $driver_name"
  }

  lassign $best distance tree_net pin_x pin_y
  if {$distance > $reach} {
    $feeder setLocation $pin_x $pin_y
    [$feeder findITerm A] connect $tree_net
    [$buffer findITerm A] connect [[$feeder findITerm Y] getNet]
    set route "through [$feeder getName]"
  } else {
    set feeder_net [[$feeder findITerm Y] getNet]
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $feeder_net
    [$buffer findITerm A] connect $tree_net
    set route "directly"
  }
  utl::info FLW 915 [format "Clock: %s from %s %s, %.1f um away, %.1f ps at the slow corner" $members \
    [$tree_net getName] $route [expr {double($distance) / $dbu}] [latest_arrival $loads]]
}

# Port register gates
#
# The hdr_ and tbl_ port registers sit behind gates of their own, and their
# budgets count from the registers' mean arrival. The tree builder may hang
# such a gate behind a leaf buffer of its own: on Base 7's first run that
# clocked the 526 hdr_ port registers 17.6 ps after the mean at the fast
# corner, which cost some 860 hold buffers. Each gate goes on the net of its
# driver chain that brings its registers nearest the mean at the slow corner,
# up to the first tree buffer's net but not the root gate's own, which put the
# hdr_ registers 36 ps ahead of the mean at the fast corner on a trial. A
# clock buffer left without loads goes.
proc gate_registers {gate} {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match clkbuf* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  estimate_parasitics -placement
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set register_mean [expr {$target + $::env(PRS_MACRO_CLOCK_EARLY)}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match *u_port_gate.u_cell [$gate getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set start_net [$clock_pin getNet]
  set loads [gate_registers $gate]

  # the nets up the driver chain that a tree buffer drives
  set candidates {}
  set net $start_net
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      break
    }
    lappend candidates $net
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $candidates]} {
    utl::error FLW 909 "Clock: [$gate getName] hangs on no tree buffer"
  }

  set best ""
  foreach net $candidates {
    $clock_pin connect $net
    set miss [expr {abs([mean_arrival $loads] - $register_mean)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  $clock_pin connect $best
  utl::info FLW 908 [format "Clock: %s on %s (was %s), its %d registers at %.1f ps against a mean of %.1f at the slow corner" \
    [$gate getName] [$best getName] [$start_net getName] [llength $loads] [mean_arrival $loads] $register_mean]

  # a tree buffer that the move left without loads
  set net $start_net
  while {$net ne $best && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set next [[$driver findITerm A] getNet]
    utl::info FLW 908 "Clock: [$driver getName] left without loads, taken out"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

global_connect
detailed_placement

# scan chains against the tree
set ::scan_chain_clocks {}
for {set bit 0} {$bit < $::env(SCAN_CHAINS)} {incr bit} {
  dict set ::scan_chain_clocks $bit ""
}
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# Sign-off wants a buffer at every port, and setup repair took the one on
# phv_ready into the enable tree behind it. The port buffers stay as placed.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# timing against the built tree
source [file join [file dirname [info script]] .. common read_constraints.tcl]
estimate_parasitics -placement
repair_timing_helper {*}$::env(PRS_REPAIR_TIMING_ARGS)
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] .. common check_rows.tcl]
