# Scan chains ordered again against the built clock tree
#
# The chains were stitched by place before the tree, so neighbours in a chain
# often sit on branches that arrive at different times, and a shift path into
# a flop clocked later than its own launch needs hold buffers. Each chain
# keeps its flops and takes them gate by gate, the gate with the latest leaf
# first, and under each gate leaf net by leaf net, latest first at the fast
# corner, with the flops of a leaf in the serpentine order of the stitching.
# Where the leaves of two gates overlap in time, the hop between the gates can
# still go to a later leaf. Kept together, a gate's flops share its clock
# path up to the gate, and the chains took fewer hold buffers so than in an
# order by leaf arrival alone.
#
# The caller names the level's chains in ::scan_chain_clocks, scan bit to
# clock, with an empty clock where the record has no clock column. Ties go by
# name, since handles print as memory addresses.

set block [ord::get_db_block]
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc serpentine {x y band} {
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

# the flops of one chain as it stands, from its scan input through the port
# buffer and from each flop's QN to the next SI
proc chain_members {block bit} {
  set net [[$block findBTerm "$::env(SCAN_IN)\[$bit\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set members {}
  while 1 {
    # the next SI, also behind the buffers and inverter pairs that repair
    # put on a QN net, clock inverters among them where the QN net is the reset
    set next ""
    set pending [list [list $net 0]]
    while {$next eq "" && [llength $pending]} {
      lassign [lindex $pending 0] net inverted
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          if {$inverted} {
            utl::error FLW 921 "Scan: [$inst getName] takes its scan input through an odd number of inverters"
          }
          set next $inst
        } elseif {[$iterm isOutputSignal]} {
          continue
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] $inverted]
          dict set ::scan_path_cells [$inst getName] 1
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
          dict set ::scan_path_cells [$inst getName] 1
        }
      }
    }
    if {$next eq "" || [llength $members] > $::env(SCAN_MAX_LENGTH)} {
      return $members
    }
    lappend members [$next getName]
    set net [[$next findITerm QN] getNet]
  }
}

# the clock gate or port behind a leaf net, past the tree's buffers
proc clock_gate {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc hop_length {block from to} {
  lassign [[$block findInst $from] getLocation] from_x from_y
  lassign [[$block findInst $to] getLocation] to_x to_y
  expr {abs($to_x - $from_x) + abs($to_y - $from_y)}
}

# The chains are traced in the database, since the record may already hold
# another order.
set bits [lsort -integer [dict keys $::scan_chain_clocks]]
set chains {}
set ::scan_path_cells {}
foreach bit $bits {
  dict set chains $bit [chain_members $block $bit]
}
set path_cells [lsort [dict keys $::scan_path_cells]]

# every scan flop on exactly one chain, or the chains are broken
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set chained [tcl::mathop::+ {*}[lmap {bit members} $chains { llength $members }]]
if {$chained != $flops} {
  utl::error FLW 919 "Scan: the chains hold $chained flops, not the $flops scan flops of the design"
}

set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
if {[lsort -unique [dict values $::scan_chain_clocks]] eq {{}}} {
  puts $out "# chain length inverts first last, then the flops from scan_in to scan_out, by clock leaf"
} else {
  puts $out "# bit clock length inverts first last, then the flops from scan_in to scan_out, by clock leaf"
}
set same_leaf 0
set same_gate 0
set gate_changes 0
set later 0
set latest_step 0.0
set old_length 0
set new_length 0
dict for {bit members} $chains {
  set first [$block findInst [lindex $members 0]]
  set in_net [[$first findITerm SI] getNet]
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    incr old_length [hop_length $block $from $to]
  }

  # what scan_out takes from the last flop: its port buffer, or the port itself
  set port [$block findBTerm "$::env(SCAN_OUT)\[$bit\]"]
  set out_load $port
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_load [[$iterm getInst] findITerm A]
    }
  }

  # flops by leaf net, with the fast corner's clock arrival at their pins
  set leaves {}
  set arrivals {}
  foreach name $members {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set leaf [[$clock_pin getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list {*}[serpentine $x $y $band] $name]
    dict lappend arrivals $leaf [get_property [get_pins [$clock_pin getName]] arrival_min_rise]
  }

  # gates with their latest leaf first, leaves latest first
  set keyed {}
  set gate_latest {}
  foreach leaf [lsort [dict keys $leaves]] {
    set times [dict get $arrivals $leaf]
    set arrival [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set gate [clock_gate [$block findNet $leaf]]
    lappend keyed [list $arrival $gate $leaf]
    if {![dict exists $gate_latest $gate] || $arrival > [dict get $gate_latest $gate]} {
      dict set gate_latest $gate $arrival
    }
  }
  set keyed [lmap entry $keyed { list {*}$entry [dict get $gate_latest [lindex $entry 1]] }]
  set order {}
  set leaf_of {}
  foreach entry [lsort -real -decreasing -index 3 [lsort -index 1 [lsort -real -decreasing -index 0 $keyed]]] {
    lassign $entry arrival gate leaf
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $leaves $leaf]]]] {
      lappend order [lindex $flop 2]
      dict set leaf_of [lindex $flop 2] [list $arrival $gate $leaf]
    }
  }

  # stitch in the new order
  set previous $in_net
  set previous_name ""
  foreach name $order {
    set inst [$block findInst $name]
    if {$previous_name ne ""} {
      lassign [dict get $leaf_of $previous_name] from_arrival from_gate from_leaf
      lassign [dict get $leaf_of $name] to_arrival to_gate to_leaf
      if {$from_leaf eq $to_leaf} {
        incr same_leaf
      } elseif {$from_gate eq $to_gate} {
        incr same_gate
      } else {
        incr gate_changes
      }
      set step [expr {$to_arrival - $from_arrival}]
      if {$from_leaf ne $to_leaf && $step > 0} {
        incr later
        set latest_step [expr {max($latest_step, $step)}]
      }
      incr new_length [hop_length $block $previous_name $name]
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_name $name
  }
  $out_load connect $previous

  set count [llength $order]
  if {[chain_members $block $bit] ne $order} {
    utl::error FLW 920 "Scan: chain $bit does not trace as it was stitched"
  }
  set clock [dict get $::scan_chain_clocks $bit]
  puts $out [join [list chain $bit {*}$clock $count [expr {$count % 2}] [lindex $order 0] [lindex $order end]]]
  foreach name $order {
    puts $out "  $name"
  }
}
close $out

# buffers and inverters that only fed shift paths now drive nothing
set removed 0
set swept 1
while {$swept} {
  set swept 0
  set kept {}
  foreach name $path_cells {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      lappend kept $name
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set swept 1
  }
  set path_cells $kept
}
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 917 [format "Scan: chains ordered by clock gate and leaf, %d shift paths within one leaf net, %d between leaves of one gate, %d between gates, %d cells of old shift paths removed" \
  $same_leaf $same_gate $gate_changes $removed]
utl::info FLW 918 [format "Scan: %d shift paths go to a later leaf, by up to %.1f ps at the fast corner, and the paths span %.0f um, against %.0f um as stitched" \
  $later $latest_step [expr {double($new_length) / $dbu}] [expr {double($old_length) / $dbu}]]
