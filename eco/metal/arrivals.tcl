# Latest arrival and setup slack at every net's driver on the routed start,
# with its slow-corner parasitics, for the patch to prefer early nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(METAL_SPEF)

set out [open $::env(METAL_ARRIVALS) w]
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set arrival [get_property $pin arrival_max]
    set slack [get_property $pin slack_max]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    puts $out [format "A %s %.1f %s" [get_full_name $net] $arrival $slack]
  }
}
close $out
