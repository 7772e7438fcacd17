# Abstract LEF and the timing view of one corner, from the final database
#
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/$::env(STAGE)_$corner.spef
source [file join [file dirname [info script]] read_constraints.tcl]

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
