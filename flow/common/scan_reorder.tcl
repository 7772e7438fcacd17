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
set record_file $::env(REPORTS_DIR)/scan_chains.txt

proc serpentine {x y band} {
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

# chains as stitched
set chains {}
set record [open $record_file]
foreach line [split [read $record] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain $name
  }
}
close $record

set out [open $record_file w]
puts $out "# chain length inverts first last, then the flops from scan_in to scan_out, by clock leaf"
set same_leaf 0
dict for {chain members} $chains {
  set first [$block findInst [lindex $members 0]]
  set last [$block findInst [lindex $members end]]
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
  puts $out "chain $chain $count [expr {$count % 2}] [lindex $order 0] [lindex $order end]"
  foreach name $order {
    puts $out "  $name"
  }
}
close $out
utl::info FLW 917 "Scan: chains ordered by clock leaf, $same_leaf shift paths within one leaf net"
