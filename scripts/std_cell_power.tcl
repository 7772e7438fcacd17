# Power by cell group of one netlist, for each instance's switching activity

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# One activity file holds every copy of the block, so each copy is read under its
# own scope and reported before the next replaces it.
foreach scope $::env(POWER_SCOPES) {
  set name [string map {/ .} $scope]
  read_saif -scope $scope $::env(POWER_SAIF)

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set file [open $::env(POWER_OUT)/$name.annotation w]
  puts $file $annotation
  close $file

  report_power -format json > $::env(POWER_OUT)/$name.json
}
