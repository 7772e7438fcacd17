# prs_engine constraints, in ps and fF

# SIGNOFF_MODE names the mode: func holds scan_en at 0, shift holds it at 1 at
# 100 MHz. Unset, as in the layout flow, the functional clock runs with scan_en
# free, so that the shift paths get hold repair too.
set prs_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set prs_mode $::env(SIGNOFF_MODE)
}

# clk
set prs_period 943
if {$prs_mode eq "shift"} {
  set prs_period 10000
}
create_clock -name clk -period $prs_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have one typical view at 0.7 V, so their own delays get 10% either
# way in place of the 5% on characterised cells.
set prs_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $prs_macros
set_timing_derate -late 1.10 -cell_delay $prs_macros

# modes
if {$prs_mode eq "func"} {
  # Functional mode: scan shift is off, so only functional paths are timed.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$prs_mode eq "shift"} {
  # Shift mode: the chains are timed through the scan inputs of every flop.
  set_case_analysis 1 [get_ports scan_en]
}

# port electrical; the engine's timing views leave the driver out, because
# the model would otherwise count it into every arc
if {![info exists ::env(PRS_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
#
# Every port is registered next to its pin, so each path across the boundary
# runs from a register of the cluster to one of the engine, or back, in one
# cycle. The outside part holds the cluster's register and its wire across the
# channel; the inside part holds the pin, the port buffer, the wire and the
# engine's register:
#
#   registered ports    943 = 643 outside + 300 inside
#   phv_ready, scan_en  943 = 443 outside + 500 inside
#
# phv_ready enables the 1,024-bit PHV output register directly and scan_en
# reaches every flop, so both need a buffer tree inside. Hold counts from the
# same mean clock arrival, and the 20 ps outside minimum is the clock-to-output
# of the cluster's register at the fast corner.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set registered_outside 643
set wide_outside 443
set outside_min 20

# header input
set header_in [get_ports {hdr_valid hdr_data[*] hdr_sop hdr_eop hdr_empty[*] hdr_seq[*]}]
set_input_delay {*}$outside -max $registered_outside $header_in
set_input_delay {*}$outside -min $outside_min $header_in
set_output_delay {*}$outside -max $registered_outside [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# PHV output
set phv_out [get_ports {phv_valid phv_data[*] phv_seq[*] phv_status[*]}]
set_output_delay {*}$outside -max $registered_outside $phv_out
set_output_delay {*}$outside -min 0 $phv_out
set_input_delay {*}$outside -max $wide_outside [get_ports phv_ready]
set_input_delay {*}$outside -min $outside_min [get_ports phv_ready]

# table write
set table_in [get_ports {tbl_valid tbl_select[*] tbl_addr[*] tbl_data[*]}]
set_input_delay {*}$outside -max $registered_outside $table_in
set_input_delay {*}$outside -min $outside_min $table_in
set_output_delay {*}$outside -max $registered_outside [get_ports tbl_ready]
set_output_delay {*}$outside -min 0 [get_ports tbl_ready]

# status and reset
set_input_delay {*}$outside -max $registered_outside [get_ports rst_n]
set_input_delay {*}$outside -min $outside_min [get_ports rst_n]
set_output_delay {*}$outside -max $registered_outside [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# scan
set_input_delay {*}$outside -max $wide_outside [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $outside_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $wide_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
