# Metal-only patch: the spares' and changed pins' connections, on a copy of
# the routed database. Every net whose pins change loses its wires and is
# listed for the router.
read_db $::env(METAL_START)
set block [ord::get_db_block]
set touched [dict create]
set taps {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc metal_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 980 "Metal ECO: net $name is already in the database"
  }
  touch [odb::dbNet_create $::block $name]
}

# A tapped net keeps its wires: the router joins the new pin to the nearest
# of its old pins.
proc metal_tap {inst_name pin net_name} {
  metal_connect $inst_name $pin $net_name
  dict unset ::touched $net_name
  lappend ::taps [list $net_name $inst_name $pin]
}

proc metal_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 981 "Metal ECO: no instance $inst_name or no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "Metal ECO: $inst_name has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
}

set cells_before [llength [$block getInsts]]
source $::env(METAL_EDIT)
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 983 "Metal ECO: the edit changed the cell count"
}

set handle [open $::env(METAL_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
set handle [open $::env(METAL_TAPS) w]
foreach tap $taps {
  if {[dict exists $touched [lindex $tap 0]]} {
    utl::error FLW 986 "Metal ECO: [lindex $tap 0] is both tapped and routed again"
  }
  puts $handle $tap
}
close $handle
utl::info FLW 984 "Metal ECO: [dict size $touched] nets to route again, [llength $taps] taps"

write_def $::env(METAL_EDITED_DEF)
write_db $::env(METAL_EDITED_DB)
