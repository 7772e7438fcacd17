# Connectivity of a database, or of a netlist linked against the LEFs, as
# lines that find_patch.py reads
if {[info exists ::env(DUMP_DB)]} {
  read_db $::env(DUMP_DB)
} else {
  foreach lef $::env(DUMP_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(DUMP_NETLIST)
  link_design $::env(DUMP_TOP)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP_OUT) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "T [$bterm getName] [$bterm getIoType] [$net getName]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lassign [$inst getLocation] x y
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  puts $out [format "I %s %s %s %.3f %.3f %d %d" [$inst getName] [$master getName] $kind \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst isDoNotTouch] \
    [expr {[$inst getPlacementStatus] ne "NONE"}]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "P [$mterm getName] [$mterm getIoType] $name"
  }
}
# routing levels of each routed net, the highest first
if {[info exists ::env(DUMP_DB)]} {
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set levels {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict set levels [[$shape getTechLayer] getRoutingLevel] 1
      }
    }
    set levels [lsort -integer [dict keys $levels]]
    puts $out "N [$net getName] [lindex $levels end] [join $levels ,]"
  }
}
close $out
