# Setup and hold across both levels, flat, in one mode at one corner

set design prs_cluster
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set engines $::env(FLAT_ENGINE_INSTANCES)

set inputs [list $::env(FLAT_CLUSTER_NETLIST) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_SDC) \
  $::env(FLAT_ENGINE_SDC) $::env(FLAT_CLUSTER_SPEF) $::env(FLAT_ENGINE_SPEF)]
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL flat_timing $mode $corner: missing [join $missing {, }]"
  exit 1
}

# libraries and netlists of the one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design $design

# parasitics: the cluster's own nets, then each engine copy under its instance
read_spef $::env(FLAT_CLUSTER_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# Port budgets count from the register nearest the mean clock arrival. In the
# cluster's own sign-off the engines are macros, so the mean is the spine's
# alone, while read flat here the SDC's at_mean_arrival would take the
# engines' registers too. The constraints are therefore read with
# spine_arrival in its place, which takes the same mean, midway between the
# early and late arrival of each rising-edge register, over the registers
# outside the engines, leaving out macros and clock gates as it does.
proc spine_arrival {name} {
  set clock [lindex [get_clocks $name] 0]
  set_propagated_clock [all_clocks]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set inside 0
    foreach engine $::engines {
      if {[string match $engine/* $pin_name]} {
        set inside 1
      }
    }
    set cell [$pin instance]
    if {$inside || [get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$gate || $early eq "" || $late eq "" || abs($late) > 1e6} {
      continue
    }
    dict set arrivals $pin_name [list [expr {($early + $late) / 2.0 - $rise}] $pin]
  }
  if {![dict size $arrivals]} {
    puts "FAIL flat_timing $::mode $::corner: no spine register on $name"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap {_ entry} $arrivals {lindex $entry 0}]] / [dict size $arrivals]}]
  set ranked [lmap {pin_name entry} $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] $pin_name}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap nearest
  puts [format "flat_timing: %s port budgets from %s, %.1f ps off the mean of %d spine registers" \
    $name $nearest $gap [dict size $arrivals]]
  return [list -clock $name -reference_pin [lindex [dict get $arrivals $nearest] 1]]
}

# constraints of the mode, with the built trees
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set handle [open $::env(FLAT_SDC)]
set constraints [read $handle]
close $handle
if {![regsub -all {\mat_mean_arrival\M} $constraints spine_arrival constraints]} {
  puts "FAIL flat_timing $mode $corner: $::env(FLAT_SDC) calls no at_mean_arrival"
  exit 1
}
set spine_sdc $reports/$mode.$corner.sdc
set handle [open $spine_sdc w]
puts -nonewline $handle $constraints
close $handle
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $spine_sdc
set_propagated_clock [all_clocks]

# Derates of both levels
# The cluster's constraints derate only its register files, so the engine's
# SRAMs would keep the global 5% here. Both files are therefore run again in a
# scratch interpreter that only notes their set_timing_derate calls, and the
# engine's derates on lib cells are set on the flat design. A lib cell is one
# master for both levels and the global derate covers both, so the two files
# must agree wherever they meet.
proc derate_calls {file} {
  set sandbox [interp create]
  $sandbox eval {
    rename source {}
    proc unknown {args} {}
    set calls {}
    proc set_timing_derate {args} {
      lappend ::calls $args
    }
    proc get_lib_cells {args} {
      list lib_cells [concat {*}[lsearch -all -inline -not -glob $args -*]]
    }
  }
  set handle [open $file]
  set code [catch {$sandbox eval [read $handle]} message]
  close $handle
  set calls [$sandbox eval {set calls}]
  interp delete $sandbox
  if {$code == 1} {
    puts "FAIL flat_timing $::mode $::corner: $file cannot be read for its derates: $message"
    exit 1
  }
  return $calls
}

set derates {}
foreach level {cluster engine} file [list $::env(FLAT_SDC) $::env(FLAT_ENGINE_SDC)] {
  foreach call [derate_calls $file] {
    set object [lindex $call end]
    if {[string match -* $object]} {
      set options $call
      set names {{all cells}}
    } elseif {[lindex $object 0] eq "lib_cells"} {
      set options [lrange $call 0 end-1]
      set cells [get_lib_cells -quiet [lindex $object 1]]
      set names [lmap cell $cells {get_name $cell}]
      if {$level eq "engine" && [llength $cells]} {
        set_timing_derate {*}$options $cells
      }
    } else {
      puts "FAIL flat_timing $mode $corner: $file derates objects other than lib cells ($call)"
      exit 1
    }
    set side [expr {"-early" in $options ? "early" : "late"}]
    set factor [lsearch -inline -regexp $options {^[0-9.]+$}]
    set kind [lsearch -all -inline -not -regexp $options {^(-early|-late|[0-9.]+)$}]
    foreach name $names {
      set key [list $name $side $kind]
      if {[dict exists $derates $key] && [dict get $derates $key] != $factor} {
        puts "FAIL flat_timing $mode $corner: the levels derate $name $side $kind by\
          [dict get $derates $key] and $factor"
        exit 1
      }
      dict set derates $key $factor
    }
  }
}

# Read from Liberty alone, the SRAMs and register files are memories, not macros.
set macros {}
foreach property {is_memory is_macro} {
  foreach cell [get_cells -quiet -hierarchical -filter "$property == 1" *] {
    dict set macros [get_full_name $cell] [get_property $cell ref_name]
  }
}
if {![dict size $macros]} {
  puts "FAIL flat_timing $mode $corner: no macro found to hold to its derate"
  exit 1
}
set masters {}
foreach master [dict values $macros] {
  dict incr masters $master
}
set global {}
dict for {master count} $masters {
  foreach side {early late} {
    if {![dict exists $derates [list $master $side -cell_delay]]} {
      lappend global "$master $side ($count instances)"
    }
  }
}
if {[llength $global]} {
  puts "FAIL flat_timing $mode $corner: macros left at the global derate: [join $global {, }]"
  exit 1
}
puts "flat_timing: macro derates on [join [lmap {master count} $masters {format "%d %s" $count $master}] {, }]"

# port paths, judged as the paths between registers and macros
group_path -name ports_in -from [all_inputs]
group_path -name ports_out -to [all_outputs]

proc group_slack {group side} {
  set paths [find_timing_paths -path_group $group -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set failures {}
set figures {}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 10 -digits 1 \
    -format full_clock_expanded > $reports/$mode.$corner.$check.txt
  foreach group {clk aclk ports_in ports_out} {
    set slack [group_slack $group $side]
    if {$slack eq ""} {
      lappend figures "$check $group none"
      continue
    }
    lappend figures [format "%s %s %.1f ps" $check $group $slack]
    if {$slack < 0} {
      lappend failures "$check $group"
    }
  }
}

# every endpoint must be timed, or a missing parasitic or constraint could hide a path
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/$mode.$corner.check_setup.txt
if {[string trim [read [open $reports/$mode.$corner.check_setup.txt]]] ne ""} {
  lappend failures "unconstrained endpoints (see $reports/$mode.$corner.check_setup.txt)"
}

if {[llength $failures]} {
  puts "FAIL flat_timing $mode $corner: [join $failures {, }]; [join $figures {, }]"
  exit 1
}
puts "PASS flat_timing $mode $corner: [join $figures {, }]"
