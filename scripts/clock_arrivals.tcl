# Clock arrival from the cluster's clock pins at one corner, on extracted wires

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DATABASE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# The constraints' 5% derates are margins on the timing, not delay of the
# tree. With them the means read 5 to 7% above sign-off's, so they are taken
# off and the figures are the tree's own late arrivals.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
read_spef $::env(ARRIVAL_SPEF)

proc clock_pin_of {cell} {
  foreach name {CLK clk wclk rclk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

proc summary {label pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    puts "FAIL $label: no clock pin with an arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "%-34s %5d pins  mean %6.1f ps  %6.1f to %6.1f" $label [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc registers_of {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell is_macro]} {
      continue
    }
    set pin [clock_pin_of $cell]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

set spine {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend spine $pin
  }
}
summary "clk, spine registers" $spine
summary "clk, engine clock pins" [get_pins u_engine_*/clk]
summary "clk, register files" [get_pins {u_fifo.*/wclk u_reorder.*/wclk u_fifo.*/rclk u_reorder.*/rclk}]
foreach {label ports} {"clk, hdr_ port registers" {hdr_*} "clk, phv_ready registers" {phv_ready}} {
  summary $label [registers_of [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]]
}
summary "clk, phv_ output registers" [registers_of [get_fanin -to [get_ports {phv_valid phv_data* phv_status*}] -startpoints_only -only_cells]]
summary "aclk, registers" [all_registers -clock aclk -clock_pins]
summary "aclk, s_axi_ port registers" [registers_of [get_fanout -from [get_ports s_axi_*] -endpoints_only -only_cells]]
