# Engine clock tree, before it is built

# The platform's clock wire figure (51 ohm/um) is that of the lower layers,
# while the tree routes on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# free ring: what the clock pin drives without a gate between
set ::free_ring {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  lappend ::free_ring [[$iterm getInst] getName]
}
set ::free_ring [lsort $::free_ring]
utl::info FLW 910 "Clock: [llength $::free_ring] cells on the free clock: $::free_ring"

# The macro clock pins leave their net while the tree is built, so that the
# tree builder does not give them a tree of their own, which would clock them
# about 150 ps before the registers. after_clock_tree.tcl hangs them on the
# register tree behind the same gate.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} ||
        ![get_property [get_pins [$iterm getName]] is_clock]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ::macro_clock_pins [list [$iterm getName] [$driver getName]]
      }
    }
    $iterm disconnect
  }
}
utl::info FLW 911 "Clock: [llength $::macro_clock_pins] macro clock pins taken off for the tree"
