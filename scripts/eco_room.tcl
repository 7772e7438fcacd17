# Room for the kit update ECO on a routed level: for each xp cell, whether the
# cells that replace it (the remap table) fit in the free sites beside it in
# its row, with fill and decap cells counted as free, since the ECO removes
# them. Also the cell area in each channel between columns of register files.

read_db $::env(ROOM_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# growth of each xp function, in database units, from the remap table
set remap {}
set handle [open $::env(ROOM_REMAP)]
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  set cells {}
  foreach part [split [string range $line [string length [lindex $line 0]] end] ";"] {
    lappend cells [lindex $part 0]
  }
  dict set remap [lindex $line 0] $cells
}
close $handle

proc is_free {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

# cells of each row band, from west to east
set rows {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_free $master]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
  }
}

# channels: the gaps of 10 to 30 um between columns of register files
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set column [list [$box xMax] [$box yMin] [$box yMax]]
    if {[dict exists $columns $x0]} {
      lassign [dict get $columns $x0] x1 y0 y1
      set column [list $x1 [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set columns $x0 $column
  }
}
set channels {}
set previous ""
foreach x0 [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $x0] x1 y0 y1
  if {$previous ne ""} {
    lassign $previous px1 py0 py1
    set gap [expr {$x0 - $px1}]
    if {$gap > 10 * [$block getDbUnitsPerMicron] && $gap < 30 * [$block getDbUnitsPerMicron]} {
      lappend channels [list $px1 [expr {min($y0, $py0)}] $x0 [expr {max($y1, $py1)}]]
    }
  }
  set previous [list $x1 $y0 $y1]
}

proc channel_of {x y} {
  set index 0
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $index
    }
    incr index
  }
  return -1
}

set total 0
set fits 0
set channel_total [lrepeat [llength $channels] 0]
set channel_fits [lrepeat [llength $channels] 0]
dict for {y list} $rows {
  set list [lsort -integer -index 0 $list]
  set count [llength $list]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $list $i] x0 x1 inst
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> function flavour]} {
      continue
    }
    if {![regexp {xp[0-9]+$} $function]} {
      continue
    }
    if {![dict exists $remap $function]} {
      utl::error FLW 960 "eco_room: no entry for $function in $::env(ROOM_REMAP)"
    }
    set width 0
    foreach cell [dict get $remap $function] {
      set new [$db findMaster ${cell}_ASAP7_75t_$flavour]
      if {$new eq "NULL"} {
        utl::error FLW 961 "eco_room: ${cell}_ASAP7_75t_$flavour is not in the library"
      }
      incr width [$new getWidth]
    }
    set growth [expr {$width - ($x1 - $x0)}]
    set left [expr {$i > 0 ? max(0, $x0 - [lindex $list [expr {$i - 1}] 1]) : 0}]
    set right [expr {$i < $count - 1 ? max(0, [lindex $list [expr {$i + 1}] 0] - $x1) : 0}]
    set room [expr {$left + $right >= $growth}]
    incr total
    incr fits $room
    set channel [channel_of $x0 $y]
    if {$channel >= 0} {
      lset channel_total $channel [expr {[lindex $channel_total $channel] + 1}]
      lset channel_fits $channel [expr {[lindex $channel_fits $channel] + $room}]
    }
  }
}
puts [format "xp cells %d, with room to grow in place %d (%.1f%%)" $total $fits \
  [expr {$total ? 100.0 * $fits / $total : 0}]]

# cell area in each channel, fill and decap left out
set index 0
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_free $master] || [$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set um2 [expr {$area / [$block getDbUnitsPerMicron] ** 2}]
  set box_um2 [expr {double($x1 - $x0) * ($y1 - $y0) / [$block getDbUnitsPerMicron] ** 2}]
  puts [format "channel x %.1f to %.1f um: cells %.1f of %.1f um2 (%.1f%%), xp cells %d, with room %d" \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] $um2 $box_um2 [expr {100 * $um2 / $box_um2}] \
    [lindex $channel_total $index] [lindex $channel_fits $index]]
  incr index
}
