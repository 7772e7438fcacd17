# A metal-only patch onto the spare gates' cells alone
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(PATCH_CELLS)

read_rtl -top metal_patch $::env(PATCH_VERILOG)
read_sdc $::env(PATCH_SDC)

# the patch's ports are nets of the routed level, with no buffers of their own
set_layout_estimate -no_port_buffers
synthesize -stages $::env(PATCH_STAGES)

report_cell_usage -flat
report_checks -path_count 3
write_netlist $::env(PATCH_OUT)
