# Repair on the detailed routes
#
# The router takes some nets at the height of the register files round them,
# up to twice as long as their global routes, so their slew can pass the
# limit that the global routes met, and the routes move setup and hold by a
# few picoseconds from the estimates. Rounds on the extracted routes mend
# both: slew on the nets over the aim alone, then setup and hold, with the
# unchanged cells locked and only the changed nets routed again.

# The routing stage sets no cell list of its own, so the repair takes the flow's.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::common_flow [file normalize [file join [file dirname [info script]] .. common]]
source [file join $::common_flow nets_over_slew.tcl]
source [file join $::common_flow route_violations.tcl]

# A route that ends with violations cannot be extracted: it gets one more pass.
if {[route_violations]} {
  utl::warn FLW 952 "Routed: [route_violations] violations left, routing once more"
  detailed_route {*}$::all_args
}
if {[route_violations]} {
  utl::warn FLW 953 "Routed: [route_violations] violations left, no repair on the routes"
  return
}
define_process_corner -ext_model_index 0 slow

# parasitics of the routes at both corners, from one extraction
proc read_route_parasitics {} {
  set spef [file join $::env(RESULTS_DIR) 5_2_route.repair.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# One round: extract, repair slew, setup and hold, place the changed cells with
# every other one locked, and route the changed nets again. Buffers for slew
# that a round adds get routes of their own, which can be long and slow again,
# so the rounds go on until no net is over the aim and no path misses.
proc repair_round {round {last 0}} {
  set block [ord::get_db_block]
  read_route_parasitics
  source [file join $::common_flow read_constraints.tcl]

  # nets over the aim
  set slew_aim [expr {$::env(PRS_SLEW_LIMIT) * (1 - $::env(PRS_ROUTED_SLEW_MARGIN) / 100.0)}]
  set over [nets_over_slew $slew_aim]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 950 [format "Routed, round %d: %d nets over %.0f ps of slew, setup %.1f ps, hold %.1f ps" \
    $round [dict size $over] $slew_aim $setup $hold]
  if {[dict size $over] == 0 && $setup >= 0 && $hold >= 0} {
    return 0
  }
  if {$last} {
    # After the last round nothing is repaired. A net still over the aim was
    # mostly routed round the congestion of that round's reroute: one such net
    # ran 209 um for 23 um between two register file columns, and 35 um when
    # routed again alone. Such nets are routed again alone, and after that
    # only their slew is measured again, not setup and hold.
    if {[dict size $over]} {
      global_route -start_incremental
      foreach name [dict keys $over] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      global_route -end_incremental
      detailed_route {*}$::all_args
      utl::info FLW 956 "Routed: [dict size $over] nets over the slew aim routed again alone"
      if {[route_violations]} {
        utl::warn FLW 957 "Routed: [route_violations] violations left after routing them again"
      }
      read_route_parasitics
      set over [nets_over_slew $slew_aim]
    }
    if {[dict size $over]} {
      utl::warn FLW 955 "Routed: [dict size $over] nets over the slew aim after the last round"
    }
    return 0
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental

  # slew on those nets alone, every other net held
  if {[dict size $over]} {
    set held {}
    foreach net [$block getNets] {
      if {![$net isDoNotTouch] && ![dict exists $over [$net getName]]} {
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
  set ::env(HOLD_SLACK_MARGIN) $::env(PRS_ROUTED_HOLD_MARGIN)
  repair_timing_helper {*}$::env(PRS_REPAIR_TIMING_ARGS)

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
  utl::info FLW 951 "Routed, round $round: [llength $changed] cells new or resized, [dict size $rerouted] nets routed again"

  # fill as before detailed routing, then route what changed
  # The router ends a call whose violations fall too slowly, and a further
  # call goes on from its wires: 540 nets routed again once ended a round
  # with 393 violations.
  source [file join $::common_flow fill_rows.tcl]
  detailed_route {*}$::all_args
  for {set retry 0} {[route_violations] && $retry < $::env(PRS_ROUTE_RETRIES)} {incr retry} {
    utl::warn FLW 959 "Routed, round $round: [route_violations] violations left, routing once more"
    detailed_route {*}$::all_args
  }
  return 1
}

# A pass after the last round times its changes, repairs nothing, and routes
# the nets still over the slew aim again alone.
for {set round 1} {$round <= $::env(PRS_ROUTED_REPAIR_ROUNDS) + 1} {incr round} {
  if {[route_violations]} {
    utl::warn FLW 954 "Routed, round $round: [route_violations] violations left after the last round"
    break
  }
  if {![repair_round $round [expr {$round > $::env(PRS_ROUTED_REPAIR_ROUNDS)}]]} {
    break
  }
}
