# Netlist and DEF of one level's database, for the project's own checks

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# taps, fill and decaps have no function and no simulation model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
write_def $::env(EXPORT_DEF)
