# Engines two by two round the spine, register files in the spine

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc cluster_instances {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macros.tcl: $count instances of $master matching $pattern expected, [llength $found] found"
  }
  return [lsort -dictionary $found]
}

# Engines
# The north row stands R0 with its pins on the south edge, the south row MX with its pins
# on the north edge, so that every engine pin faces the spine.
set engine [[ord::get_db] findMaster prs_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
# Engine origins go on a common multiple of the pin layers' pitches, rounded inwards, so
# that every engine pin stays on a track; place_macro would round the east column out of
# the core.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set pitch_dbu 1
foreach layer $::env(ENGINE_PIN_LAYERS) {
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set pitch_dbu [expr {$pitch_dbu * $pitch / [gcd $pitch_dbu $pitch]}]
}
set pin_pitch [ord::dbu_to_microns $pitch_dbu]
set west_x [expr {ceil($core_x0 / $pin_pitch) * $pin_pitch}]
set east_x [expr {floor(($core_x1 - $engine_width) / $pin_pitch) * $pin_pitch}]
set south_y $core_y0
set north_y [expr {$core_y1 - $engine_height}]
foreach {name x y orient} [list \
  u_engine_sw $west_x $south_y MX \
  u_engine_se $east_x $south_y MX \
  u_engine_nw $west_x $north_y R0 \
  u_engine_ne $east_x $north_y R0] {
  if {[$block findInst $name] eq "NULL"} {
    error "macros.tcl: engine $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Spine
set spine_y0 [expr {$south_y + $engine_height + $::env(ENGINE_SPINE_GAP)}]
set spine_y1 [expr {$north_y - $::env(ENGINE_SPINE_GAP)}]
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile getHeight]]
# Stacked register files stand one row apart, which absorbs the snap onto the pin tracks.
set stack_gap $row_height

# Column pairs face their pins into a shared channel, MY on the west and R0 on the east,
# and stand back to back with the next pair. Each column holds stack macros, centred
# on the spine, and banks run from west to east.
proc place_pairs {names stack x spine_y0 spine_y1 width height channel gap row_height} {
  set stack_height [expr {$stack * $height + ($stack - 1) * $gap}]
  set y [expr {$spine_y0 + round(($spine_y1 - $spine_y0 - $stack_height) / 2 / $row_height) * $row_height}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    set column [expr {$index / $stack}]
    set level [expr {$index % $stack}]
    if {$level == 0 && $column > 0} {
      set x [expr {$x + $width + ($column % 2 ? $channel : 0)}]
    }
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    set y_level [expr {$y + $level * ($height + $gap)}]
    place_macro -macro_name [lindex $names $index] -location [list $x $y_level] -orientation $orient
  }
  return [expr {$x + $width}]
}

proc pairs_width {count stack width channel} {
  set pairs [expr {$count / (2 * $stack)}]
  expr {$pairs * (2 * $width + $channel)}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Input FIFO next to the header pins on the west edge
set fifo [cluster_instances fakeregfile_64x64 $::env(FIFO_MACROS) 8]
set fifo_x [snap [expr {$core_x0 + $::env(FIFO_WEST_GAP)}] $site_width]
place_pairs $fifo $::env(FIFO_STACK) $fifo_x $spine_y0 $spine_y1 $regfile_width $regfile_height \
  $::env(FIFO_CHANNEL) $stack_gap $row_height

# Reorder buffer centred under the PHV pins of the four engines, leaving the output
# stage its width at the east end. Its columns are short, so that the PHV returns and
# the read data cross the spine above and below them on every horizontal layer.
set reorder [cluster_instances fakeregfile_64x64 $::env(REORDER_MACROS) 16]
set phv_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prs_engine"} continue
  foreach term [$inst getITerms] {
    if {[string match phv_data* [[$term getMTerm] getName]]} {
      lappend phv_x [ord::dbu_to_microns [lindex [$term getAvgXY] 1]]
    }
  }
}
set phv_centre [expr {[tcl::mathop::+ {*}$phv_x] / [llength $phv_x]}]
set reorder_width [pairs_width 16 $::env(REORDER_STACK) $regfile_width $::env(REORDER_CHANNEL)]
set reorder_x [expr {$phv_centre - $reorder_width / 2}]
set reorder_x [expr {min($reorder_x, $core_x1 - $::env(OUTPUT_STAGE_WIDTH) - $reorder_width)}]
set reorder_x [snap $reorder_x $site_width]
place_pairs $reorder $::env(REORDER_STACK) $reorder_x $spine_y0 $spine_y1 $regfile_width $regfile_height \
  $::env(REORDER_CHANNEL) $stack_gap $row_height

puts [format "Spine %.3f to %.3f, FIFO at x %.3f, reorder buffer at x %.3f (PHV pins centre %.3f)" \
  $spine_y0 $spine_y1 $fifo_x $reorder_x $phv_centre]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
