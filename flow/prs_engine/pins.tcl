# Engine pins, all on the south edge that faces the spine
#
# West to east: the header input above which the header buffer sits, the table
# port, reset, status and scan, clk at the middle, then the PHV output below
# the PHV banks.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

proc edge_span {from to} {
  format "bottom:%.3f-%.3f" $from $to
}

set middle [expr {$die_width / 2.0}]

# ports of a bus in bit order, or the single port of that name
proc ports_in_order {name} {
  set bits {}
  foreach port [get_ports -quiet $name*] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [get_name $port] -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    return [get_ports $name]
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set header_pins {}
foreach name {hdr_valid hdr_ready hdr_sop hdr_eop hdr_empty hdr_seq hdr_data} {
  lappend header_pins {*}[ports_in_order $name]
}
set control_pins {}
foreach name {tbl_valid tbl_ready tbl_select tbl_addr tbl_data rst_n busy scan_en scan_in scan_out} {
  lappend control_pins {*}[ports_in_order $name]
}
set phv_pins {}
foreach name {phv_valid phv_ready phv_seq phv_status phv_data} {
  lappend phv_pins {*}[ports_in_order $name]
}

set_io_pin_constraint -pin_names $header_pins -region [edge_span 1.0 [expr {0.33 * $die_width}]]
set_io_pin_constraint -pin_names $control_pins \
  -region [edge_span [expr {0.34 * $die_width}] [expr {$middle - 2.0}]]
set_io_pin_constraint -pin_names [get_ports clk] -region [edge_span [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set_io_pin_constraint -pin_names $phv_pins -region [edge_span [expr {$middle + 2.0}] [expr {$die_width - 1.0}]]

# buses keep their bit order along the edge
foreach bus {hdr_data phv_data tbl_data} {
  set_io_pin_constraint -group -order -pin_names [ports_in_order $bus]
}

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*
