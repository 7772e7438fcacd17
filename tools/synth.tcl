# Slow-corner synthesis of one level
set top      $::env(DESIGN_NAME)
set out      $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# cells first, so that their units (ps, fF) hold; macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay by name and polarity, so that the register-level checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# top-level parameters, such as WINDOW_BYTES=64, as NAME=VALUE words
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# clock gates that the text places stay even where their enable is constant
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
