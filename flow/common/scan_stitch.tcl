# Scan chains stitched by location
#
# A quick global placement gives every flop a place. The flops are then taken
# along a serpentine over the core in bands of 5.4 um and cut into SCAN_CHAINS
# pieces of equal length, each from scan_in[k] to scan_out[k]. The kit's SDFH
# has only QN, so every flop inverts and a chain of odd length inverts the
# pattern; the chain file records the length and order for the shift test.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

global_placement -density $::env(PLACE_DENSITY)

set band [expr {round(5.4 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $along [$inst getName]]
}
set flops [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $flop 2 }]

set total [llength $flops]
set length [expr {($total + $chains - 1) / $chains}]
if {$length >= $::env(SCAN_MAX_LENGTH)} {
  utl::error FLW 903 "Scan: chains of $length flops exceed the limit of $::env(SCAN_MAX_LENGTH)"
}

# the constant that the RTL drives on scan_out[k] until now
proc free_output {block port} {
  set term [$block findBTerm $port]
  set old_net [$term getNet]
  $term disconnect
  while {$old_net ne "NULL" && [$old_net getBTermCount] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set next "NULL"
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

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "# chain length inverts first last, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [[$block findBTerm "$::env(SCAN_IN)\[$chain\]"] getNet]
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [free_output $block "$::env(SCAN_OUT)\[$chain\]"] connect $previous

  set count [llength $members]
  puts $record "chain $chain $count [expr {$count % 2}] [lindex $members 0] [lindex $members end]"
  foreach name $members {
    puts $record "  $name"
  }
}
close $record
utl::info FLW 904 "Scan: $total flops in $chains chains of up to $length"
