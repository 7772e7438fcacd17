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
