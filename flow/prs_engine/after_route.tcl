# Engine route, called again while it ends with violations
#
# The router ends a call whose violations no longer fall. Base 4's first
# engine route ended with two end-of-line violations on M2 between a net and
# the pin of u_phv.u_done_queue.write_pointer[0], and neither three further
# calls, nor taking away the wires of every net within 3 um, nor mirroring
# the cell in place (which shut in a neighbour's pin) cleared them. Each
# further call therefore moves the cells named in the violations by
# PRS_ROUTE_SHIFT_SITES sites along their row, or two rows up or down, places
# them legally with every other cell locked, takes away the wires of their
# nets and of the nets named, and fills the rows again before the router
# reaches those pins afresh along their global routes.

source [file join [file dirname [info script]] .. common route_violations.tcl]

# names after net: or inst: in the report, without their escapes
proc violation_sources {kind} {
  set handle [open [file join $::env(REPORTS_DIR) 5_route_drc.rpt]]
  set names [lsort -unique [regexp -all -inline "$kind:\[^ \n\]+" [read $handle]]]
  close $handle
  lmap name $names { string map {\\ {}} [string range $name [string length $kind:] end] }
}

set block [ord::get_db_block]
set row_site [[lindex [$block getRows] 0] getSite]

# Hold into the macros, mended on the routes
#
# Hold into the north tables' address pins read up to 11 ps worse at sign-off
# than on the flow's extraction in Base 5, where one such pin missed by 4 ps.
# Every macro input within PRS_MACRO_HOLD_MARGIN of its hold at the fast
# corner gets one buffer ahead of its pin, placed with every other cell
# locked, and the router joins the two nets afresh.
# A buffer changes the load on its neighbours' driver, so the test runs again
# after each pass. The test reads the routes' own extraction: on Base 7 the
# global-route estimate put slice table 0's addr_in[2] 16 ps or more inside
# its hold, and sign-off found it 1 ps short.
set index 0
set route_spef $::env(RESULTS_DIR)/5_2_route.hold.spef
define_process_corner -ext_model_index 0 X
for {set pass 1} {$pass <= 3} {incr pass} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $route_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $route_spef
  }
  file delete $route_spef
  set late {}
  foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e6 && $slack < $::env(PRS_MACRO_HOLD_MARGIN)} {
      lappend late [list $pin $slack]
    }
  }
  if {![llength $late]} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set before [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
  foreach entry $late {
    lassign $entry pin slack
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    insert_buffer -buffer_cell $::env(PRS_MACRO_HOLD_BUFFER) -load_pins $pin \
      -buffer_name hold_macro_$index -net_name hold_macro_net_$index
    utl::info FLW 965 "Routed: hold buffer hold_macro_$index ahead of [get_full_name $pin], [format %.1f $slack] ps before"
    incr index
  }
  foreach inst $before {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $before {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  source [file join [file dirname [info script]] .. common fill_rows.tcl]
  detailed_route {*}$::all_args
}

for {set call 0} {[route_violations] && $call < $::env(PRS_ROUTE_RETRIES)} {incr call} {
  set nets [violation_sources net]
  set shifted {}
  foreach name [violation_sources inst] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend shifted $inst
    }
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $shifted} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Legalized, a cell can land back on its own site: then the next shift is tried.
  set width [$row_site getWidth]
  set height [$row_site getHeight]
  set origins {}
  foreach inst $shifted {
    dict set origins $inst [$inst getLocation]
  }
  foreach inst $shifted {
    set start [$inst getLocation]
    lassign $start x y
    foreach {sites rows} {1 0 -1 0 2 0 -2 0 0 1 0 -1} {
      $inst setLocation [expr {$x + $sites * $::env(PRS_ROUTE_SHIFT_SITES) * $width}] [expr {$y + $rows * 2 * $height}]
      detailed_placement
      if {[$inst getLocation] ne $start} {
        break
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A cell counts as moved by where it ends, because legalizing a later cell
  # can push an earlier one off or back onto its site.
  set moved {}
  dict for {inst origin} $origins {
    if {[$inst getLocation] ne $origin} {
      lappend moved $inst
      utl::info FLW 964 "Routed: [$inst getName] moved from $origin to [$inst getLocation]"
    }
  }
  set nets [lsort -unique $nets]
  utl::warn FLW 962 "Routed: [route_violations] violations left, routing once more with [llength $moved] cells moved and the wires of [llength $nets] nets taken away"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source [file join [file dirname [info script]] .. common fill_rows.tcl]
  detailed_route {*}$::all_args
}
if {[route_violations]} {
  utl::error FLW 963 "Routed: [route_violations] violations left after $::env(PRS_ROUTE_RETRIES) more router calls"
}
