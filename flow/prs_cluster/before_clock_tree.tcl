# Cluster clock tree, before it is built

# The platform's clock wire figure (51 ohm/um) is that of the lower layers,
# while the tree routes on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Register file clocks
# Each register file's two clock pins get a buffer of their own beside them,
# so that the tree builder takes the buffer for a gate of the register tree
# and balances the file with the spine's registers. Left on the clock net,
# the files would join the engines' macro tree, which is balanced against the
# engines' insertion delay and reaches its pins some 300 ps ahead.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PRS_MACRO_CLOCK_BUFFER)]
set clock_net [[$block findBTerm clk] getNet]
set ::regfile_clock_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set pins [lmap pin {rclk wclk} { $inst findITerm $pin }]
  foreach pin $pins {
    if {[$pin getNet] ne $clock_net} {
      utl::error FLW 930 "Clock: [$pin getName] is not on the clock net clk"
    }
  }
  set box [[lindex $pins 0] getBBox]
  set name clock_[string map {. _ / _ [ _ ] _ \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $clock_net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::regfile_clock_buffers $name
}
global_connect
detailed_placement
utl::info FLW 931 "Clock: [llength $::regfile_clock_buffers] register files behind clock buffers of their own"
