# Channels between the engine columns carry wires only

# Their row pieces are too narrow to hold taps of their own, so the rows go, and with them
# the end caps that tapcell put there.
set block [ord::get_db_block]
set south [[$block findInst u_engine_sw] getBBox]
set north [[$block findInst u_engine_nw] getBBox]
set channel_x0 [$south xMax]
set channel_x1 [[[$block findInst u_engine_se] getBBox] xMin]

proc in_channel {box x0 x1 south north} {
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 &&
        ([$box yMax] <= [$south yMax] || [$box yMin] >= [$north yMin])}
}

set removed_rows 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox] $channel_x0 $channel_x1 $south $north]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
      || [string match TAPCELL* [[$inst getMaster] getName]]} {
    if {[in_channel [$inst getBBox] $channel_x0 $channel_x1 $south $north]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
}
puts "Engine channels: removed $removed_rows rows and $removed_cells tap and end cap cells"
