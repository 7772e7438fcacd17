# Scan chains ordered again by clock leaf
#
# The chains were stitched by place before the tree, so neighbours in a chain
# often sit on branches some 25 ps apart, and each such shift path needs hold
# buffers. Each chain keeps its flops and takes them leaf net by leaf net, the
# leaf buffers and the flops under each in the serpentine order of the
# stitching, so that most shift paths start and end on one clock net. The
# chain record is written anew.

set block [ord::get_db_block]
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

proc serpentine {x y band} {
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

# the flops of one chain as it stands, from its scan input through the port
# buffer and from each flop's QN to the next SI
proc chain_members {block chain} {
  set net [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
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
          lappend ::scan_path_cells $inst
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
          lappend ::scan_path_cells $inst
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

# The chains are traced in the database, since the record may already hold
# another order.
set chains {}
set ::scan_path_cells {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  dict set chains $chain [chain_members $block $chain]
}
set path_cells [lsort -unique $::scan_path_cells]

# every scan flop on exactly one chain, or the chains are broken
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set chained [tcl::mathop::+ {*}[lmap {chain members} $chains { llength $members }]]
if {$chained != $flops} {
  utl::error FLW 919 "Scan: the chains hold $chained flops, not the $flops scan flops of the design"
}

set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $out "# chain length inverts first last, then the flops from scan_in to scan_out, by clock leaf"
set same_leaf 0
dict for {chain members} $chains {
  set first [$block findInst [lindex $members 0]]
  set in_net [[$first findITerm SI] getNet]

  # what scan_out takes from the last flop: its port buffer, or the port itself
  set port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set out_load $port
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_load [[$iterm getInst] findITerm A]
    }
  }

  # leaf nets in serpentine order of their drivers, flops likewise under each
  set leaves {}
  foreach name $members {
    set inst [$block findInst $name]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list {*}[serpentine $x $y $band] $name]
  }
  set keyed {}
  dict for {leaf flops} $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    lappend keyed [list {*}[serpentine $x $y $band] $flops]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [lindex $entry 2]]] {
      lappend order [lindex $flop 2]
    }
  }

  # stitch in the new order
  set previous $in_net
  set previous_leaf ""
  foreach name $order {
    set inst [$block findInst $name]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq $previous_leaf} {
      incr same_leaf
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_leaf $leaf
  }
  $out_load connect $previous

  set count [llength $order]
  if {[chain_members $block $chain] ne $order} {
    utl::error FLW 920 "Scan: chain $chain does not trace as it was stitched"
  }
  puts $out "chain $chain $count [expr {$count % 2}] [lindex $order 0] [lindex $order end]"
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
  foreach inst $path_cells {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      lappend kept $inst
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

utl::info FLW 917 "Scan: chains ordered by clock leaf, $same_leaf shift paths within one leaf net, $removed cells of old shift paths removed"
