# Scan chains of the cluster's own flops, one clock domain to a chain, stitched by location
#
# The engines own scan_in[31:0] and scan_out[31:0]. The cluster's clk flops fill
# SCAN_CLK_CHAINS chains from bit SCAN_CLK_FIRST on, and its aclk flops one chain on bit
# SCAN_ACLK_BIT, so that no chain crosses between the clocks. Within a domain the flops are
# taken along a serpentine over the core in bands of 5.4 um and cut into equal pieces.
# SDFH has only QN, so a chain of odd length inverts the pattern; the chain file records
# length and order for the shift test.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach pin {CLK A} {
      set term [$driver findITerm $pin]
      if {$term ne "NULL"} {
        set next [$term getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

set band [expr {round(5.4 * $dbu)}]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk aclk}} {
    utl::error FLW 911 "Scan: [$inst getName] is clocked from '$root', not from clk or aclk"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $root [list $row $along [$inst getName]]
}

# the constant that the RTL drives on a scan output until now
proc free_output {block port} {
  set term [$block findBTerm $port]
  set old_net [$term getNet]
  $term disconnect
  while {$old_net ne "NULL" && [$old_net getBTermCount] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  return $term
}

set clk_bits {}
for {set chain 0} {$chain < $::env(SCAN_CLK_CHAINS)} {incr chain} {
  lappend clk_bits [expr {$::env(SCAN_CLK_FIRST) + $chain}]
}
set plan [dict create clk $clk_bits aclk [list $::env(SCAN_ACLK_BIT)]]

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "# bit clock length inverts first last, then the flops from scan_in to scan_out"
dict for {clock bits} $plan {
  if {![dict exists $domains $clock]} {
    utl::error FLW 912 "Scan: no flops on $clock for scan bits $bits"
  }
  set flops [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
    lindex $flop 2
  }]
  set total [llength $flops]
  set length [expr {($total + [llength $bits] - 1) / [llength $bits]}]
  if {$length >= $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 913 "Scan: $clock chains of $length flops exceed the limit of $::env(SCAN_MAX_LENGTH)"
  }
  set start 0
  foreach bit $bits {
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set previous [[$block findBTerm "$::env(SCAN_IN)\[$bit\]"] getNet]
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan"]
      }
      set previous [$output getNet]
    }
    [free_output $block "$::env(SCAN_OUT)\[$bit\]"] connect $previous

    set count [llength $members]
    puts $record "chain $bit $clock $count [expr {$count % 2}] [lindex $members 0] [lindex $members end]"
    foreach name $members {
      puts $record "  $name"
    }
  }
  utl::info FLW 914 "Scan: $total $clock flops in [llength $bits] chains of up to $length"
}
close $record
