# Engine macro placement
#
# The five slice tables and the two action tables stand along the north edge,
# in pairs whose pin edges face a shared channel, where the AND, the encoder
# and the hold buffers of both sit. The header buffer is stacked at
# the west end above the hdr_ pins and the PHV banks stand in a row at the east
# end above the phv_ pins, all with their pins towards the core's logic.
# Every fakeram has its pins on its west edge in R0, so MY turns them east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros sit on 0.432 um in x (sites and M5 straps) and 2.16 um in y, where
# rows and the M4 tracks of their pins meet.
proc snap_down {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}
proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set slice_tables [macros_of fakeram_256x128]
set action_tables [macros_of fakeram7_128x64]
set header_buffers [macros_of fakeram7_64x256]
set phv_banks [macros_of fakeregfile_64x64]

# north row: S0 | S1 S2 | S3 S4 | A, a channel at each bar
#
# The two action tables stand one above the other in the sixth column, which
# leaves three channels of about 13 um. In one row with four channels of
# about 5 um, global routing overflowed at the mouths and over the tables,
# where the slice words cross to the AND gates on M6 alone.
set columns [concat $slice_tables [list $action_tables]]
set orientations {MY R0 MY R0 MY R0}
set columns_width 0.0
foreach column $columns {
  set columns_width [expr {$columns_width + [lindex [macro_size [lindex $column 0]] 0]}]
}

# Each macro's x is rounded up to the grid, which can cost 0.432 um a column.
set slack [expr {$core_right - $core_left - $columns_width - 0.432 * [llength $columns]}]
set channel [snap_down [expr {$slack / 3.0}] 0.432]

set x $core_left
set channels {}
set row_bottom $core_top
foreach column $columns orientation $orientations {
  set x [snap_up $x 0.432]
  set top $core_top
  foreach name $column {
    lassign [macro_size $name] width height
    set y [snap_down [expr {$top - $height}] 2.16]
    put_macro $name $x $y $orientation
    set top [expr {$y - 2.16}]
  }
  set row_bottom [expr {min($row_bottom, $core_top - [lindex [macro_size [lindex $column 0]] 1])}]
  set x [expr {$x + $width}]
  if {$orientation eq "MY"} {
    lappend channels $x [expr {$x + $channel}]
    set x [expr {$x + $channel}]
  }
}

# Channel mouths
#
# Several hundred pins of the two tables on each side leave every channel at its
# foot, where global routing overflowed with the cells at full density. A soft
# blockage keeps global placement out of the band below each mouth, and the
# legalizer and the repairs may still use it. The taps in it rule out a
# density limit there, which would fail them.
set mouth_depth 10.8
set mouth_margin 4.32
foreach {left right} $channels {
  create_blockage -region [list [expr {$left - $mouth_margin}] [expr {$row_bottom - $mouth_depth}] \
    [expr {$right + $mouth_margin}] $row_bottom] -soft
}

# A strip along the south edge holds the port registers between the pins and
# the south macros. Under the header buffer it takes the 528 hdr_ registers
# with their input and hold buffers, about 260 um2, which left global routing
# short of tracks at 10.8 um.
set port_strip 16.2
set south_y [snap_up [expr {$core_bottom + $port_strip}] 2.16]

# header buffer, even line below the odd one, pins east
set y $south_y
foreach name $header_buffers {
  lassign [macro_size $name] width height
  put_macro $name [snap_up $core_left 0.432] $y MY
  set y [snap_up [expr {$y + $height + 2.16}] 2.16]
}

# PHV banks from the east edge westwards, pins west with a channel each
set bank_channel 4.32
set x $core_right
foreach name [lreverse $phv_banks] {
  lassign [macro_size $name] width height
  set x [snap_down [expr {$x - $width}] 0.432]
  put_macro $name $x $south_y R0
  set x [expr {$x - $bank_channel}]
}
