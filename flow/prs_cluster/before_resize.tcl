# Scan enable to the engines
#
# Each engine wants scan_en at its pin some 130 ps before the engine's clock
# pin, which the tree reaches about 280 ps ahead of the spine's registers. On
# one net with the spine's scan flops, the engines sat at the ends of the
# buffer chains that serve those flops, 600 ps from the port. Two buffers
# beside the port split the net, so that the engines get a tree of their own.
set block [ord::get_db_block]
set box [[$block findBTerm scan_en] getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

set engine_pins [get_pins u_engine_*/scan_en]
set nets [lsort -unique [lmap pin $engine_pins { get_full_name [get_nets -of_objects $pin] }]]
if {[llength $engine_pins] != 4 || [llength $nets] != 1} {
  utl::error FLW 960 "Scan: [llength $engine_pins] engine scan_en pins on [llength $nets] nets, not 4 on one"
}
set spine_pins {}
foreach pin [get_pins -of_objects [get_nets $nets]] {
  if {[get_property $pin direction] eq "input" && [get_full_name $pin] ni [lmap p $engine_pins { get_full_name $p }]} {
    lappend spine_pins $pin
  }
}

insert_buffer -buffer_cell $::env(PRS_SCAN_ENABLE_BUFFER) -load_pins $engine_pins -location [list $x $y] \
  -buffer_name scan_en_engines -net_name scan_en_engines
insert_buffer -buffer_cell $::env(PRS_SCAN_ENABLE_BUFFER) -load_pins $spine_pins -location [list $x $y] \
  -buffer_name scan_en_spine -net_name scan_en_spine
utl::info FLW 961 [format "Scan: scan_en split at (%.1f, %.1f) into 4 engine pins and %d spine pins" \
  $x $y [llength $spine_pins]]

# spare gates
source [file join [file dirname [info script]] ../common/spares.tcl]
