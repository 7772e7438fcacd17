# Bad input for the floorplan check: the pins of one port group placed on another edge
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
  x0 y0 x1 y1

# Pins go in from the edge's west or north end, two tracks apart, where no group stands.
set edge $::env(MOVE_EDGE)
set layer [expr {$edge in {west east} ? "M4" : "M5"}]
set step [expr {2.0 * [[[ord::get_db_tech] findLayer $layer] getPitch] / $dbu}]
set moved 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match $::env(MOVE_PORTS) $name]} {
    continue
  }
  set along [expr {5.0 + $moved * $step}]
  switch $edge {
    west  { set location [list $x0 [expr {$y1 - $along}]] }
    east  { set location [list $x1 [expr {$y1 - $along}]] }
    south { set location [list [expr {$x0 + $along}] $y0] }
    north { set location [list [expr {$x0 + $along}] $y1] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  incr moved
}
if {!$moved} {
  puts "move_pin_group: no port matches $::env(MOVE_PORTS)"
  exit 1
}
puts "move_pin_group: $moved pins of $::env(MOVE_PORTS) placed on the $edge edge"
write_db $::env(MOVE_OUTPUT)
