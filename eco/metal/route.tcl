# Route the patched nets alone, in a session of their own from the DEF. Every
# other net becomes special, with its wires as special shapes, so that the
# router takes them as fixed and cannot move them; the routes of the patched
# nets are spliced into the patched DEF after.
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_EDITED_DEF)
set block [ord::get_db_block]

set touched [dict create]
set handle [open $::env(METAL_TOUCHED)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# Each tap is routed as a net of its own, from the new pin to a pin laid on
# the tapped net's nearest wire below the held layers, and spliced into that
# net after. The tapped net keeps every wire and pin of its own.
set dbu [$block getDbUnitsPerMicron]
set top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(METAL_ROUTING_LAYERS) -] 1]] getRoutingLevel]
set windows [dict create]
set released [open $::env(METAL_RELEASED) w]

# windows where an earlier try could not join the tap cleanly
set avoid {}
if {[file exists $::env(METAL_TAP_AVOID)]} {
  set handle [open $::env(METAL_TAP_AVOID)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lassign $line name layer x0 y0 x1 y1
      lappend avoid [list $name $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * [$block getDbUnitsPerMicron])} }]]
    }
  }
  close $handle
}

proc avoided {name layer x0 y0 x1 y1} {
  foreach window $::avoid {
    lassign $window window_name window_layer wx0 wy0 wx1 wy1
    if {$window_name eq $name && $window_layer eq $layer && $x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0} {
      return 1
    }
  }
  return 0
}
set handle [open $::env(METAL_TAPS)]
set tap_nets [open $::env(METAL_TAP_NETS) w]
set shape [odb::dbShape]
# the new pins on each tapped net, which share one tap
set tapped [dict create]
foreach tap [split [string trim [read $handle]] "\n"] {
  if {$tap ne ""} {
    lassign $tap net_name inst_name pin
    dict lappend tapped $net_name [[$block findInst $inst_name] findITerm $pin]
  }
}
close $handle

set index 0
dict for {net_name iterms} $tapped {
  set net [$block findNet $net_name]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set inst_name [[[lindex $iterms 0] getInst] getName]

  # The nearest point of a wire on a layer that the patch may use, above M2,
  # where pins and rails crowd the tracks, and on M2 only for a net that has
  # no such wire; long wires first.
  set nearest ""
  foreach {lowest shortest} {3 24 3 8 2 24 2 8} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$level < $lowest || $level > $top_level || $length < $shortest * $width
          || [avoided $net_name [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }

      # Away from the wire's ends, where a join so near an end was lost to
      # extraction and other nets' vias crowd.
      set inset [expr {min(4 * $width, $length / 4)}]
      if {[$shape getDX] > [$shape getDY]} {
        set px [expr {max([$shape xMin] + $inset, min($x, [$shape xMax] - $inset))}]
        set py [expr {([$shape yMin] + [$shape yMax]) / 2}]
      } else {
        set px [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set py [expr {max([$shape yMin] + $inset, min($y, [$shape yMax] - $inset))}]
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $px $py]
      }
    }
    if {$nearest ne ""} {
      break
    }
  }
  # A net with no wire left to tap, below the held layers alone, is routed
  # again whole with its new pins.
  if {$nearest eq ""} {
    set low 1
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        set low 0
      }
    }
    if {!$low} {
      utl::error FLW 987 "Metal ECO: $net_name has no wire to tap on the layers the patch may use"
    }
    odb::dbWire_destroy [$net getWire]
    dict set touched $net_name 1
    puts $released $net_name
    utl::info FLW 991 "Metal ECO: $net_name has no wire left to tap and is routed again whole"
    continue
  }
  lassign $nearest distance layer x0 y0 x1 y1 px py

  # A pin sixteen wire widths long on that wire, at the point nearest the gate.
  # The wire's special copy leaves that window out, since the router finds no
  # access to a pin under another net's metal.
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set inset [expr {min(4 * $width, max($x1 - $x0, $y1 - $y0) / 4)}]
  if {$x1 - $x0 > $y1 - $y0} {
    set end [expr {$x1 - $inset}]
    set x0 [expr {max($x0 + $inset, $px - 8 * $width)}]
    set x1 [expr {min($end, $x0 + 16 * $width)}]
  } else {
    set end [expr {$y1 - $inset}]
    set y0 [expr {max($y0 + $inset, $py - 8 * $width)}]
    set y1 [expr {min($end, $y0 + 16 * $width)}]
  }
  dict lappend windows $net_name [list $layer $x0 $y0 $x1 $y1]
  set tap_net [odb::dbNet_create $block metal_tap_$index]
  set bterm [odb::dbBTerm_create $tap_net metal_tap_$index]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set touched metal_tap_$index 1
  puts $tap_nets [format "metal_tap_%d %s %s %.4f %.4f %.4f %.4f" $index $net_name [$layer getName] \
    {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]]
  utl::info FLW 988 "Metal ECO: $net_name tapped on [$layer getName] at [expr {double($px) / $dbu}] [expr {double($py) / $dbu}], [expr {double($distance) / $dbu}] um from $inst_name and [expr {[llength $iterms] - 1}] more pins"
  incr index
}
close $tap_nets

# a wire's pieces outside the tap windows on its layer
proc outside_windows {name layer box} {
  set pieces [list $box]
  if {![dict exists $::windows $name]} {
    return $pieces
  }
  foreach window [dict get $::windows $name] {
    lassign $window window_layer wx0 wy0 wx1 wy1
    if {$window_layer ne $layer} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} {
        lappend kept $piece
        continue
      }
      if {$x1 - $x0 > $y1 - $y0} {
        if {$x0 < $wx0} { lappend kept [list $x0 $y0 $wx0 $y1] }
        if {$x1 > $wx1} { lappend kept [list $wx1 $y0 $x1 $y1] }
      } else {
        if {$y0 < $wy0} { lappend kept [list $x0 $y0 $x1 $wy0] }
        if {$y1 > $wy1} { lappend kept [list $x0 $wy1 $x1 $y1] }
      }
    }
    set pieces $kept
  }
  return $pieces
}

# Held nets below the held layers that pass within a micron of a box where an
# earlier try left violations are given to the router as well.
if {[file exists $::env(METAL_RELEASE)]} {
  set boxes {}
  set handle [open $::env(METAL_RELEASE)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line x0 y0 x1 y1
    lappend boxes [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {
      expr {round($value * $dbu)}
    }]
  }
  close $handle
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $tapped [$net getName]]
        || $wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set near 0
    set low 1
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        set low 0
        break
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {[$shape xMin] <= $bx1 && [$shape xMax] >= $bx0 && [$shape yMin] <= $by1 && [$shape yMax] >= $by0} {
          set near 1
        }
      }
    }
    if {$near && $low} {
      odb::dbWire_destroy $wire
      dict set touched [$net getName] 1
      puts $released [$net getName]
    }
  }
}
close $released

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        foreach piece [outside_windows [$net getName] [$shape getTechLayer] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] {
          odb::dbSBox_create $swire [$shape getTechLayer] {*}$piece NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 985 "Metal ECO: $held nets held as special, [dict size $touched] to route"

# The router ends a call whose violations no longer fall; a further call,
# from the routes it left, clears some of those between the patched nets.
set_routing_layers -signal $::env(METAL_ROUTING_LAYERS)
global_route -verbose
source [file join [file dirname [info script]] .. .. flow common route_violations.tcl]
set route_args [list -output_drc $::env(METAL_ROUTE_DRC) \
  -bottom_routing_layer [lindex [split $::env(METAL_ROUTING_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(METAL_ROUTING_LAYERS) -] 1] -verbose 1]
# A tap pin that the router finds no access to is tried elsewhere on its net.
if {[catch {detailed_route {*}$route_args} error]} {
  if {![regexp {PIN/(metal_tap_\d+)} $error -> tap]} {
    error $error
  }
  set handle [open $::env(METAL_TAP_NETS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[lindex $line 0] eq $tap} {
      set avoid_file [open $::env(METAL_TAP_AVOID) a]
      puts $avoid_file [lrange $line 1 end]
      close $avoid_file
    }
  }
  close $handle
  utl::warn FLW 990 "Metal ECO: no access to the pin of $tap, tried again elsewhere on its net"
  exit 3
}
for {set call 1} {$call <= 2 && [route_violations $::env(METAL_ROUTE_DRC)]} {incr call} {
  utl::warn FLW 989 "Metal ECO: [route_violations $::env(METAL_ROUTE_DRC)] violations left, routing once more"
  detailed_route {*}$route_args
}

write_def $::env(METAL_ROUTED_DEF)
