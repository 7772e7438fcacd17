# Hold buffers of a routed block, traced to the registers they pad

set started [clock seconds]
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_db $::env(TRACE_DATABASE)
# func as at sign-off; flow leaves the mode unset as the layout flow does
set mode [expr {[info exists ::env(TRACE_MODE)] ? $::env(TRACE_MODE) : "func"}]
if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

set corner $::env(TRACE_CORNER)
set out $::env(TRACE_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc note {text} {
  puts [format "%5d s  %s" [expr {[clock seconds] - $::started}] $text]
  flush stdout
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  format "%.1f (%.1f..%.1f)" [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Clock arrivals without the derates
# The derates are margins, not delay of the tree, and the clock tree step
# plans without them, so they come off here as in the clock arrival check.
# They are put back before any slack is read.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
# An earlier stage of the flow has no extracted wires, and its bits are then
# only named, with no slack worth reading.
if {$::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
} elseif {[info exists ::env(TRACE_ESTIMATE)]} {
  source $::env(TRACE_LAYER_RC)
  estimate_parasitics -$::env(TRACE_ESTIMATE)
}
note "read [llength [$block getInsts]] instances at corner $corner"

set arrivals [dict create]
set spine {}
# pin, arrival and kind (0 clk register, 1 macro, 2 other register)
set clk_pins [lsort [lmap pin [all_registers -clock clk -clock_pins] { get_full_name $pin }]]
set clock_list [open $out/clock_$corner.txt w]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    continue
  }
  set name [get_full_name $pin]
  dict set arrivals $name $arrival
  set macro [get_property [$pin instance] is_macro]
  puts $clock_list "$name $arrival [expr {$macro ? 1 : [lsearch -exact $clk_pins $name] < 0 ? 2 : 0}]"
}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [$pin instance] is_macro] && [dict exists $arrivals [get_full_name $pin]]} {
    lappend spine [dict get $arrivals [get_full_name $pin]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {clk wclk rclk CLK} {
    set pin [get_pins -quiet [$inst getName]/$port]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $pin] $arrival
      puts $clock_list "[get_full_name $pin] $arrival 1"
    }
  }
}
close $clock_list
if {![llength $spine]} {
  error "hold_trace: no clk register has a clock arrival"
}
set spine_mean [mean $spine]
note [format "%d clock pins, %d clk registers at %s" [dict size $arrivals] [llength $spine] [spread $spine]]

if {$corner ne "FF" && ![info exists ::env(TRACE_FULL)]} {
  exit
}

# arrivals of the other corner, written by its own session
set slow_arrivals [dict create]
set slow_spine {}
if {[info exists ::env(TRACE_SLOW_ARRIVALS)]} {
  set file [open $::env(TRACE_SLOW_ARRIVALS)]
  while {[gets $file line] >= 0} {
    lassign $line name arrival macro
    dict set slow_arrivals $name $arrival
    if {$macro == 0} {
      lappend slow_spine $arrival
    }
  }
  close $file
}

# the constraints' own derates, which both levels set alike
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 0.95 $kind
  set_timing_derate -late 1.05 $kind
}
report_worst_slack -min -digits 1
note "timed with the derates"

# Names
# A pin is named by its unit and its kind; the unit is the leading u_ scope
# of the flat instance name, or (flat) where synthesis left none.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_engine)_[a-z]+} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z]+)[./]} $name -> unit]} {
    return $unit
  }
  return "(flat)"
}

proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set port [get_property $pin lib_pin_name]
  regsub {\[[0-9]+\]$} $port {} port
  set unit [unit_of [get_full_name $inst]]
  if {$master eq "prs_engine"} {
    return "engine/$port"
  }
  if {[string match fakeregfile* $master]} {
    return "$unit file/$port"
  }
  if {[string match fakeram* $master]} {
    return "$unit RAM/$port"
  }
  if {[regexp {DFF|SDF|DHL|DLL} $master]} {
    if {[get_property $pin direction] eq "input" && $port ni {CLK clk}} {
      return "$unit register/$port"
    }
    return "$unit register"
  }
  return "$unit gate/$port"
}

proc clock_pin_of {inst {port ""}} {
  set names {CLK clk wclk rclk}
  if {[string match r* $port]} {
    set names {rclk}
  }
  foreach name $names {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# the same groups as the hold buffer report, from the chain head's driver
proc odb_group {iterm direction} {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  regsub {\[[0-9]+\]$} $pin {} pin
  if {[regexp {^(input|output|load_slew|rebuffer|max_cap|split)[0-9]+$} $name -> kind]} {
    return "$kind buffer"
  }
  set unit [unit_of $name]
  if {[string match _* $name]} {
    set unit "(flat)"
  }
  if {[string match fakeregfile* $master]} {
    return "$unit register file/$pin"
  }
  if {[string match fakeram* $master]} {
    return "$unit RAM/$pin"
  }
  if {$master eq "prs_engine"} {
    return "engine/$pin"
  }
  if {[string match *DF* $master]} {
    return [expr {$direction eq "in" ? "$unit register/$pin" : "$unit register"}]
  }
  return "$unit gate"
}

# Routed wire
set wire_cache [dict create]
proc wire_of {net} {
  if {[dict exists $::wire_cache $net]} {
    return [dict get $::wire_cache $net]
  }
  set layers [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($::dbu)}]
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $layers $layer]} {
        dict set layers $layer 0.0
      }
      dict set layers $layer [expr {[dict get $layers $layer] + $length}]
    }
  }
  dict set ::wire_cache $net $layers
  return $layers
}

proc add_layers {total layers} {
  dict for {layer length} $layers {
    if {![dict exists $total $layer]} {
      dict set total $layer 0.0
    }
    dict set total $layer [expr {[dict get $total $layer] + $length}]
  }
  return $total
}

proc layer_text {layers bits} {
  set sum [tcl::mathop::+ 0 {*}[dict values $layers]]
  if {$sum == 0} {
    return "-"
  }
  set parts {}
  foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $layers] {
    if {$length / $sum >= 0.05} {
      lappend parts [format "%s %.0f%%" $layer [expr {100 * $length / $sum}]]
    }
  }
  join $parts ", "
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc min_arrival {pin} {
  set values {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}

# Chains
# Each chain is followed from its head, whose driver is no hold buffer, to
# the first pins that are not hold buffers. Every such pin is one bit, and
# its depth is the number of buffers it passes.
set sinks {}
set buffers_total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set head_net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$head_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  if {$driver eq ""} {
    set port [[lindex [$head_net getBTerms] 0] getName]
    regsub {_.*$} $port {_} port
    set source "port $port"
  } else {
    set source [odb_group $driver out]
  }
  set chain_sinks {}
  set chain_buffers 0
  set chain_layers [wire_of $head_net]
  set frontier [list [list $inst 1]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry buffer depth
      incr chain_buffers
      set out_net [[$buffer findITerm Y] getNet]
      set chain_layers [add_layers $chain_layers [wire_of $out_net]]
      foreach iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_hold [$iterm getInst]]} {
          lappend next [list [$iterm getInst] [expr {$depth + 1}]]
        } else {
          lappend chain_sinks [list [$iterm getName] [odb_group $iterm in] $depth]
        }
      }
      foreach bterm [$out_net getBTerms] {
        lappend chain_sinks [list [$bterm getName] "port" $depth]
      }
    }
    set frontier $next
  }
  incr buffers_total $chain_buffers
  set share [expr {double($chain_buffers) / max(1, [llength $chain_sinks])}]
  set wire_share [dict map {layer length} $chain_layers {expr {$length / max(1, [llength $chain_sinks])}}]
  set head_pin [get_pins [[$inst findITerm A] getName]]
  foreach sink $chain_sinks {
    lassign $sink name group depth
    lappend sinks [list $name "$source -> $group" $depth $share $head_pin $wire_share]
  }
}
if {!$buffers_total} {
  error "hold_trace: no hold buffers in [$block getName]"
}
note "$buffers_total hold buffers, [llength $sinks] bits"

# Bits, traced to their launching and capturing pins
# Each bit's worst hold path through the chain's last pin names the launch
# and the capture. The chain's own delay at this corner is taken off its
# slack for the slack it would have without the buffers.
set limit [expr {[info exists ::env(TRACE_LIMIT)] ? $::env(TRACE_LIMIT) : 1000000}]
set traced [dict create]
set rows {}
set count 0
foreach sink $sinks {
  lassign $sink name key depth share head_pin wire_share
  if {[dict exists $traced $key] && [dict get $traced $key] >= $limit} {
    lappend rows [list $key "(not traced)" $depth $share {} {} {} {} {} {} $wire_share ""]
    continue
  }
  dict incr traced $key
  if {[string match "port" [lindex [split $key >] end]]} {
    set pin [get_ports $name]
  } else {
    set pin [get_pins $name]
  }
  set ends [find_timing_paths -through $pin -path_delay min]
  if {![llength $ends]} {
    lappend rows [list $key "(unconstrained)" $depth $share {} {} {} {} {} {} $wire_share ""]
    continue
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set slack [get_property $end slack]
  set chain_delay ""
  set head_arrival [min_arrival $head_pin]
  set sink_arrival [min_arrival $pin]
  if {$head_arrival ne "" && $sink_arrival ne ""} {
    set chain_delay [expr {$sink_arrival - $head_arrival}]
  }
  set launch ""
  if {![get_property $start_pin is_port]} {
    set launch [get_full_name [clock_pin_of [$start_pin instance] [get_property $start_pin lib_pin_name]]]
  }
  set capture ""
  if {![get_property $end_pin is_port]} {
    set capture [get_full_name [clock_pin_of [$end_pin instance] [get_property $end_pin lib_pin_name]]]
  }
  set real "[pin_class $start_pin] -> [pin_class $end_pin]"
  set distance ""
  if {![get_property $start_pin is_port]} {
    set a [[$block findInst [get_full_name [$start_pin instance]]] getBBox]
    set b [[$block findInst [get_full_name [$end_pin instance]]] getBBox]
    set distance [expr {(abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])) / double($dbu)}]
  }
  lappend rows [list $key $real $depth $share $launch $capture $slack $chain_delay $distance \
    [get_full_name $end_pin] $wire_share [get_full_name $pin]]
  if {[incr count] % 500 == 0} {
    note "$count bits traced"
  }
}
note "$count bits traced"

set bit_list [open $out/hold_bits.txt w]
foreach row $rows {
  lassign $row key real depth share launch capture slack chain_delay distance end_pin wire_share sink
  puts $bit_list [join [list $key $real $depth [format %.2f $share] $launch $capture $slack $chain_delay $distance $end_pin $sink] "\t"]
}
close $bit_list

proc arrival_at {table pin} {
  if {$pin ne "" && [dict exists $table $pin]} {
    return [dict get $table $pin]
  }
  return ""
}

# Library hold time of a capture pin, from a full report of its worst path
proc hold_requirement {end_pin} {
  set pins [get_pins -quiet $end_pin]
  if {$pins eq ""} {
    return [list "" ""]
  }
  with_output_to_variable text [list report_checks -to $pins -path_delay min -format full -digits 1]
  if {[regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> value]} {
    return [list $value $text]
  }
  return [list "" $text]
}

# Tables
proc table {title rows group_index} {
  puts "\n$title"
  puts [format "%-62s %6s %6s %5s %4s  %-30s %-30s %-30s %-30s %-8s %-26s %-26s %5s %7s %7s  %s" \
    group buffers bits mean max "launch FF" "capture FF" "launch SS" "capture SS" "hold lib" \
    "slack FF" "slack FF without buffers" short "distance" "wire/bit" layers]
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [lindex $row $group_index] $row
  }
  set lines {}
  dict for {group members} $groups {
    set buffers 0.0
    set depths {}
    set launch_fast {}
    set capture_fast {}
    set launch_slow {}
    set capture_slow {}
    set slacks {}
    set bare {}
    set short 0
    set distances {}
    set layers [dict create]
    set worst ""
    foreach row $members {
      lassign $row key real depth share launch capture slack chain_delay distance end_pin wire_share
      set buffers [expr {$buffers + $share}]
      lappend depths $depth
      set layers [add_layers $layers $wire_share]
      foreach {list table pin} [list launch_fast $::arrivals $launch capture_fast $::arrivals $capture \
                                  launch_slow $::slow_arrivals $launch capture_slow $::slow_arrivals $capture] {
        set value [arrival_at $table $pin]
        if {$value ne ""} {
          lappend $list $value
        }
      }
      if {$slack ne "" && abs($slack) < 1e6} {
        lappend slacks $slack
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $end_pin]
        }
        if {$chain_delay ne ""} {
          lappend bare [expr {$slack - $chain_delay}]
          if {$slack - $chain_delay < 0} {
            incr short
          }
        }
      }
      if {$distance ne ""} {
        lappend distances $distance
      }
    }
    set requirement "-"
    if {$worst ne ""} {
      lassign [hold_requirement [lindex $worst 1]] requirement text
      dict set ::worst_reports $group $text
    }
    set wire [tcl::mathop::+ 0 {*}[dict values $layers]]
    lappend lines [list $buffers [format "%-62s %6.0f %6d %5.2f %4d  %-30s %-30s %-30s %-30s %-8s %-26s %-26s %5d %7s %7.1f  %s" \
      $group $buffers [llength $members] [mean $depths] [tcl::mathfunc::max {*}$depths] \
      [spread $launch_fast] [spread $capture_fast] [spread $launch_slow] [spread $capture_slow] $requirement \
      [spread $slacks] [spread $bare] $short [expr {[llength $distances] ? [format %.0f [mean $distances]] : "-"}] \
      [expr {$wire / [llength $members]}] [layer_text $layers [llength $members]]]]
  }
  foreach line [lsort -real -decreasing -index 0 $lines] {
    puts [lindex $line 1]
  }
}

set worst_reports [dict create]
table "By the hold buffer report's groups (chain head's driver -> first pin after the chain)" $rows 0
table "By launch and capture (worst hold path through each bit)" $rows 1
set combined {}
foreach row $rows {
  lappend combined [lreplace $row 0 0 "[lindex $row 0]  =>  [lindex $row 1]"]
}
table "Both" $combined 0

# Plan aims for the register file write clocks
puts "\nspine registers at FF [spread $spine], at SS [spread $slow_spine]"
foreach {pattern lead} {u_fifo*/wclk 40 u_reorder*/wclk 60} {
  set values [lmap pin [get_pins -quiet $pattern] { arrival_at $::arrivals [get_full_name $pin] }]
  if {![llength $values]} {
    continue
  }
  set aim [expr {$spine_mean - $lead}]
  puts [format "%-16s aim %.1f ps at FF, arrive %s, %s after the aim" $pattern $aim [spread $values] \
    [spread [lmap value $values { expr {$value - $aim} }]]]
  if {[llength $slow_spine]} {
    set floor [expr {[mean $slow_spine] - 80}]
    set values [lmap pin [get_pins -quiet $pattern] { arrival_at $::slow_arrivals [get_full_name $pin] }]
    puts [format "%-16s floor %.1f ps at SS, arrive %s, %s after the floor" $pattern $floor [spread $values] \
      [spread [lmap value $values { expr {$value - $floor} }]]]
  }
}

puts "\nWorst hold path of each group (derated, corner $corner)"
dict for {group text} $worst_reports {
  puts "\n== $group\n$text"
}
