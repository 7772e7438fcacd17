# Holds a placed level and its flow settings to the floorplan and scan targets
#
# Reads CHECK_DATABASE (.odb, or .def with the flow's LEFs) and the table of
# DESIGN_NAME in check_floorplan.targets. Prints PASS or FAIL for each target
# and exits 1 on any failure or on a target it cannot judge.

set failures 0
proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set table_file [file join [file dirname [info script]] check_floorplan.targets]
set tables [read [open $table_file]]
regsub -all -line {#.*$} $tables {} tables
if {![dict exists $tables $::env(DESIGN_NAME)]} {
  puts "FAIL targets: no table for $::env(DESIGN_NAME) in $table_file"
  exit 1
}
set target [dict get $tables $::env(DESIGN_NAME)]

set database $::env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization and aspect ratio
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $placed_area / $core_area}]
lassign [dict get $target utilization_pct] least most
judge utilization [expr {$utilization >= $least && $utilization <= $most}] \
  [format "%.1f%% of a %.1f x %.1f um core, target %s to %s" $utilization [um [$core dx]] [um [$core dy]] $least $most]

set aspect [expr {double([$core dy]) / [$core dx]}]
lassign [dict get $target aspect_ratio] least most
judge aspect_ratio [expr {$aspect >= $least && $aspect <= $most}] \
  [format "%.3f, target %s to %s" $aspect $least $most]

# keep-outs: no cell within the margin round any macro
set keepout [expr {round([dict get $target macro_keepout_um] * $dbu)}]
set intruders 0
set example ""
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
      set example "[$cell getName] by [$macro getName]"
    }
  }
}
judge keepouts [expr {$intruders == 0}] \
  "$intruders cells within [dict get $target macro_keepout_um] um of a macro $example"

# macro orientation, and room in front of each macro's pin edge
set channel [expr {round([dict get $target pin_channel_um] * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  judge orientation/$name [expr {$orient in [dict get $target macro_orients]}] $orient

  set box [$macro getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr sides $nearest
  }
  set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]

  # free distance from the pin edge to the core edge or the next macro
  switch $side {
    west  { set free [expr {[$box xMin] - [$core xMin]}] }
    east  { set free [expr {[$core xMax] - [$box xMax]}] }
    south { set free [expr {[$box yMin] - [$core yMin]}] }
    north { set free [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro} {
      continue
    }
    set across_x [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
    set across_y [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
    if {$side eq "west" && $across_x && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    } elseif {$side eq "east" && $across_x && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    } elseif {$side eq "south" && $across_y && [$other_box yMax] <= [$box yMin]} {
      set free [expr {min($free, [$box yMin] - [$other_box yMax])}]
    } elseif {$side eq "north" && $across_y && [$other_box yMin] >= [$box yMax]} {
      set free [expr {min($free, [$other_box yMin] - [$box yMax])}]
    }
  }
  judge pin_channel/$name [expr {$free >= $channel}] [format "pins face %s, %.2f um free" $side [um $free]]
}

# pins: each port group on its edge, supplies on one layer
set pin_sides [dict get $target pin_sides]
set unassigned {}
dict for {side patterns} $pin_sides {
  dict set side_counts $side {0 0 ""}
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set side ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend unassigned $name
    continue
  }

  set found {}
  set on_side 1
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {$side ni $edges} {
        set on_side 0
      }
      lappend found {*}$edges
    }
  }
  if {![llength $found]} {
    set on_side 0
  }
  lassign [dict get $side_counts $side] total off example
  incr total
  if {!$on_side} {
    incr off
    if {$example eq ""} {
      set found [lsort -unique $found]
      set example "$name on [expr {[llength $found] ? [join $found { and }] : {no edge}}]"
    }
  }
  dict set side_counts $side [list $total $off $example]
}
dict for {side counts} $side_counts {
  lassign $counts total off example
  set detail "$off of $total signal pins of [dict get $pin_sides $side] off the $side edge"
  if {$example ne ""} {
    append detail ", first $example"
  }
  judge pin_edges/$side [expr {$total > 0 && $off == 0}] $detail
}
set detail "[llength $unassigned] signal pins in no port group"
if {[llength $unassigned]} {
  append detail ", first [lindex $unassigned 0]"
}
judge pin_edges/unassigned [expr {![llength $unassigned]}] $detail

set supply_layer [dict get $target supply_pin_layer]
foreach net_name {VDD VSS} {
  set layers {}
  set term [$block findBTerm $net_name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  judge supply_pins/$net_name [expr {$layers eq [list $supply_layer]}] "pins on [expr {[llength $layers] ? $layers : {nothing}}]"
}

# routing layers: the flow's settings, the signal pins and the grid
lassign [dict get $target routing_layers] lowest highest
judge routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq $lowest && $::env(MAX_ROUTING_LAYER) eq $highest}] \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target $lowest to $highest"
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set over 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest_level} {
        incr over
      }
    }
  }
}
judge pin_layers [expr {$over == 0}] "$over signal pin shapes above $highest"
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set over 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr over
      }
    }
  }
}
judge grid_layers [expr {$over == 0}] "$over grid shapes above $supply_layer"

# scan chains, traced through buffers and inverters from scan_in[k] to scan_out[k]
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match "$::env(SCAN_OUT)\\\[*" [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop [$inst getName]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# A level whose lower scan bits pass through to blocks names its first own bit.
set chains [dict get $target scan_chains]
set limit [dict get $target scan_max_length]
set first_bit 0
if {[dict exists $target scan_first_bit]} {
  set first_bit [dict get $target scan_first_bit]
}
set in_chains 0
for {set chain $first_bit} {$chain < $first_bit + $chains} {incr chain} {
  set term [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  if {$term eq "NULL"} {
    judge scan_chain/$chain 0 "no port $::env(SCAN_IN)\[$chain\]"
    continue
  }
  set net [$term getNet]
  set length 0
  set ending "broken"
  while {$length <= $scan_flops} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set ending "forks or ends after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind name
    if {$kind eq "port"} {
      set ending "ends at $name"
      break
    }
    incr length
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  incr in_chains $length
  judge scan_chain/$chain [expr {$ending eq "ends at $::env(SCAN_OUT)\[$chain\]" && $length < $limit}] \
    "$length flops, $ending, inverts [expr {$length % 2 ? {yes} : {no}}], limit $limit"
}
judge scan_coverage [expr {$in_chains == $scan_flops && $scan_flops > 0}] \
  "$in_chains of $scan_flops scan flops in $chains chains from bit $first_bit"

if {$failures} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
