# Malimbe-PRS cluster top (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Mode: func or shift under sign-off; the layout flow, which sets no mode, times the
# functional clocks with scan_en free so that shift paths get hold repair as well
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "prs_cluster.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]

# aclk
# aclk is divided from clk outside the cluster and rises on every second clk edge at the
# boundary, so the two are related and timed together, with no groups between them.
if {$mode eq "shift"} {
  set aclk_period 10000
} else {
  set aclk_period 1886
}
create_clock -name aclk -period $aclk_period [get_ports aclk]

# Margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings between clk and aclk
# The chip keeps the aclk pin within 20 ps of the clk pin, early or late, and every
# crossing is timed with that skew on top of the margins above. The layout flow pads
# hold from clk into aclk 15 ps further. Behind the delay buffers at its root, the aclk
# tree reads 8 ps earlier on the flow's extraction than at sign-off, and the counters'
# read data into the AXI read registers once passed the flow at +6.3 ps and missed
# sign-off by 4.6 ps at the fast corner.
set pin_skew 20
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -setup [expr {28 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}
if {$mode eq "flow"} {
  set_clock_uncertainty -hold [expr {8 + $pin_skew + 15}] -from [get_clocks clk] -to [get_clocks aclk]
}

# The register files have one typical view for every corner, so they get 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Scan enable
if {$mode eq "func"} {
  # Functional mode never shifts.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds the chains open for the whole test.
  set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set hdr_inputs [get_ports {hdr_valid hdr_sop hdr_eop hdr_data[*] hdr_empty[*]}]
set hdr_outputs [get_ports hdr_ready]
set phv_inputs [get_ports phv_ready]
set phv_outputs [get_ports {phv_valid phv_data[*] phv_status[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set scan_clk_names {}
set scan_clk_out_names {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend scan_clk_names "scan_in\[$bit\]"
  lappend scan_clk_out_names "scan_out\[$bit\]"
}
set scan_clk_inputs [get_ports $scan_clk_names]
set scan_clk_outputs [get_ports $scan_clk_out_names]
set scan_aclk_input [get_ports {scan_in[39]}]
set scan_aclk_output [get_ports {scan_out[39]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $hdr_outputs
set_load 10 $phv_outputs
set_load 10 $axi_outputs
set_load 4 [get_ports scan_out[*]]

# clk: reset and header input from the abutting ingress buffer
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 380 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 380 $hdr_inputs
set_input_delay {*}$outside -min 0 $hdr_inputs
set_output_delay {*}$outside -max 380 $hdr_outputs
set_output_delay {*}$outside -min 0 $hdr_outputs

# clk: PHV output to the match-action stage
set_input_delay {*}$outside -max 425 $phv_inputs
set_input_delay {*}$outside -min 0 $phv_inputs
set_output_delay {*}$outside -max 425 $phv_outputs
set_output_delay {*}$outside -min 0 $phv_outputs

# clk: scan chains of the engines and of the cluster
# Outside the shift mode the scan ports are timed at the functional clock, like
# the engines' own scan ports. Each engine wants its scan inputs about 130 ps
# ahead of its clock pin, which the tree reaches some 280 ps before the spine's
# registers, and the south engines lie 400 um from the ports, so the inputs get
# 150 ps outside and the outputs 300 ps. The tester shifts at 10 ns in shift mode.
if {$mode eq "shift"} {
  set scan_in_delay 3000
  set scan_out_delay 3000
} else {
  set scan_in_delay 150
  set scan_out_delay 300
}
set_input_delay {*}$outside -max $scan_in_delay $scan_clk_inputs
set_input_delay {*}$outside -min 0 $scan_clk_inputs
set_output_delay {*}$outside -max $scan_out_delay $scan_clk_outputs
set_output_delay {*}$outside -min 0 $scan_clk_outputs
# scan_en is held by case analysis in both sign-off modes. The layout flow
# leaves it free for hold repair on the shift paths, and takes it as settled at
# the clock's mean arrival, since the tester moves it between shifts.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max $scan_in_delay [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# aclk: reset and AXI4-Lite table port
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max 945 [get_ports aresetn]
set_input_delay {*}$outside -min 0 [get_ports aresetn]
set_input_delay {*}$outside -max 945 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 945 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# aclk: scan chain of the AXI4-Lite registers
# Its ports carry no engine pins, so outside the shift mode they take the AXI4-Lite budget.
if {$mode eq "shift"} {
  set scan_delay 3000
} else {
  set scan_delay 945
}
set_input_delay {*}$outside -max $scan_delay $scan_aclk_input
set_input_delay {*}$outside -min 0 $scan_aclk_input
set_output_delay {*}$outside -max $scan_delay $scan_aclk_output
set_output_delay {*}$outside -min 0 $scan_aclk_output
