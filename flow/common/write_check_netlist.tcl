# Netlist of one stage for the equivalence check
#
# The scan outputs leave the netlist, as they leave the reference, because the
# RTL ties them low and only the stitched chains drive them.
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

foreach term [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT)\\\[*" [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
