# Port sides: headers west, PHVs east, AXI4-Lite south and scan north

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Spine and channels, from the placed engines
set engine_box {}
foreach name {u_engine_sw u_engine_se u_engine_nw u_engine_ne} {
  set box [[$block findInst $name] getBBox]
  dict set engine_box $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
}
lassign [dict get $engine_box u_engine_sw] - - channel_x0 spine_y0
lassign [dict get $engine_box u_engine_ne] channel_x1 spine_y1 - -
set spine_y0 [expr {$spine_y0 + $::env(ENGINE_SPINE_GAP)}]
set spine_y1 [expr {$spine_y1 - $::env(ENGINE_SPINE_GAP)}]

# The clk pin sits on the spine's centre line, so that the four engine clock pins lie
# symmetric about the root of the tree.
set clock_y {}
foreach name [dict keys $engine_box] {
  set term [[$block findInst $name] findITerm clk]
  lappend clock_y [ord::dbu_to_microns [lindex [$term getAvgXY] 2]]
}
set clock_centre [expr {[tcl::mathop::+ {*}$clock_y] / 4.0}]
puts [format "Engine clock pins at y %s, clk pin at y %.3f" [join [lmap y $clock_y {format %.3f $y}]] $clock_centre]
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location [list $die_x0 $clock_centre] -force_to_die_boundary

# Headers and the core reset on the west end of the spine
set west_ports [concat [get_ports rst_n] [get_ports hdr_*]]
set_io_pin_constraint -pin_names $west_ports -region left:$spine_y0-$spine_y1

# PHVs on the east end of the spine
set_io_pin_constraint -pin_names [get_ports phv_*] -region right:$spine_y0-$spine_y1

# AXI4-Lite up the south channel
set south_ports [concat [get_ports aclk] [get_ports aresetn] [get_ports s_axi_*]]
set_io_pin_constraint -pin_names $south_ports -region bottom:$channel_x0-$channel_x1

# Scan down the north channel
set_io_pin_constraint -pin_names [get_ports scan_*] -region top:$channel_x0-$channel_x1
