# Repair on the detailed routes
#
# The router takes some nets at the height of the register files round them,
# up to twice as long as their global routes, so their slew can pass the
# limit that the global routes met, and the routes move setup and hold by a
# few picoseconds from the estimates. One round on the extracted routes mends
# both: slew on the nets over the aim alone, then setup and hold, with the
# unchanged cells locked and only the changed nets routed again.

# The routing stage sets no cell list of its own, so the repair takes the flow's.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc route_violations {} {
  set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
  if {![file exists $report]} {
    return 0
  }
  return [llength [regexp -all -inline {violation type:} [read [open $report]]]]
}

# A route that ends with violations cannot be extracted: it gets one more pass.
if {[route_violations]} {
  utl::warn FLW 952 "Routed: [route_violations] violations left, routing once more"
  detailed_route {*}$::all_args
}
if {[route_violations]} {
  utl::warn FLW 953 "Routed: [route_violations] violations left, no repair on the routes"
  return
}

# extracted routes at both corners
set spef [file join $::env(RESULTS_DIR) 5_2_route.repair.spef]
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source [file join [file dirname [info script]] .. common read_constraints.tcl]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# slew on the nets over the aim, every other net held
set slew_aim [expr {$::env(PRS_SLEW_LIMIT) * (1 - $::env(PRS_ROUTED_SLEW_MARGIN) / 100.0)}]
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] slew_max] > $slew_aim} {
      lappend over $net
      break
    }
  }
}
utl::info FLW 950 [format "Routed: %d nets over %.0f ps of slew" [llength $over] $slew_aim]
if {[llength $over]} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && $net ni $over} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin $::env(PRS_ROUTED_SLEW_MARGIN) -cap_margin $::env(PRS_ROUTED_SLEW_MARGIN)
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# setup and hold
set ::env(HOLD_SLACK_MARGIN) $::env(PRS_ROUTE_HOLD_MARGIN)
repair_timing_helper

# new and resized cells are placed, every other one stays
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of changed cells lose their wires and are routed again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental
utl::info FLW 951 "Routed: [llength $changed] cells new or resized, [dict size $rerouted] nets routed again"

# fill as before detailed routing, then route what changed
source [file join [file dirname [info script]] .. common fill_rows.tcl]
detailed_route {*}$::all_args
file delete $spef
