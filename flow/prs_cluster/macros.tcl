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
# Engine origins go on the pin pitch, rounded inwards, since place_macro would round
# the east column up and out of the core.
set pin_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $::env(ENGINE_PIN_LAYER)] getPitch]]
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
set stack_height [expr {4 * $regfile_height + 3 * $stack_gap}]
set stack_y [expr {$spine_y0 + round(($spine_y1 - $spine_y0 - $stack_height) / 2 / $row_height) * $row_height}]
set channel $::env(REGFILE_CHANNEL)

# A column pair faces its pins into one shared channel: MY on the west, R0 on the east.
proc place_pair {names x y width height channel gap} {
  set half [expr {[llength $names] / 2}]
  foreach {column orient} [list [lrange $names 0 [expr {$half - 1}]] MY [lrange $names $half end] R0] {
    set row_y $y
    foreach name $column {
      place_macro -macro_name $name -location [list $x $row_y] -orientation $orient
      set row_y [expr {$row_y + $height + $gap}]
    }
    set x [expr {$x + $width + $channel}]
  }
  return [expr {$x - $channel}]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Input FIFO next to the header pins on the west edge
set fifo [cluster_instances fakeregfile_64x64 $::env(FIFO_MACROS) 8]
set fifo_x [snap [expr {$core_x0 + $::env(FIFO_WEST_GAP)}] $site_width]
place_pair $fifo $fifo_x $stack_y $regfile_width $regfile_height $channel $stack_gap

# Reorder buffer centred under the PHV pins of the four engines, leaving the output
# stage its width at the east end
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
set reorder_width [expr {4 * $regfile_width + 2 * $channel}]
set reorder_x [expr {$phv_centre - $reorder_width / 2}]
set reorder_x [expr {min($reorder_x, $core_x1 - $::env(OUTPUT_STAGE_WIDTH) - $reorder_width)}]
set reorder_x [snap $reorder_x $site_width]
set x [place_pair [lrange $reorder 0 7] $reorder_x $stack_y $regfile_width $regfile_height $channel $stack_gap]
place_pair [lrange $reorder 8 15] $x $stack_y $regfile_width $regfile_height $channel $stack_gap

puts [format "Spine %.3f to %.3f, FIFO at x %.3f, reorder buffer at x %.3f (PHV pins centre %.3f)" \
  $spine_y0 $spine_y1 $fifo_x $reorder_x $phv_centre]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
