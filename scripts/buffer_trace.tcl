# Slew, timing and port buffers of a routed block, by the nets they repeat

foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_db $::env(TRACE_DATABASE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TRACE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind_of {inst} {
  set name [$inst getName]
  if {[regexp {^(load_slew|rebuffer|max_cap|split|wire|input|output)[0-9]+$} $name -> kind]} {
    return $kind
  }
  if {[string match hold* $name]} {
    return hold
  }
  return ""
}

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

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  regsub {\[[0-9]+\]$} $pin {} pin
  set unit [unit_of [$inst getName]]
  if {$master eq "prs_engine"} {
    return "engine/$pin"
  }
  if {[string match fakeregfile* $master]} {
    return "$unit file/$pin"
  }
  if {[string match fakeram* $master]} {
    return "$unit RAM/$pin"
  }
  if {[regexp {DFF|SDF} $master]} {
    return [expr {[$iterm isOutputSignal] ? "$unit register" : "$unit register/$pin"}]
  }
  if {[string match ICG* $master]} {
    return "$unit clock gate"
  }
  return "$unit gate"
}

proc port_class {bterm} {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} name
  return "port $name"
}

# A bit is named by the start and end of its worst setup path, so that the
# gates between the repeated wire and the registers are passed as well.
proc sta_class {pin} {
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
  if {[regexp {DFF|SDF} $master]} {
    return [expr {$port in {CLK clk} ? "$unit register" : "$unit register/$port"}]
  }
  return "$unit gate/$port"
}

# Register, macro and port pins in the fanin of a tree's head, and in the
# fanout of each of its bits, with the combinational gates passed
proc starts_of {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  if {$pin eq ""} {
    return {}
  }
  lsort -unique [lmap start [get_fanin -to $pin -startpoints_only] { sta_class $start }]
}

proc ends_of {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  if {$pin eq ""} {
    return {}
  }
  lsort -unique [lmap end [get_fanout -from $pin -endpoints_only] { sta_class $end }]
}

# Routed wire of a net, by layer, in um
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
      set layer [[$shape getTechLayer] getName]
      set dx [$shape getDX]
      set dy [$shape getDY]
      if {![dict exists $layers $layer]} {
        dict set layers $layer 0.0
      }
      dict set layers $layer [expr {[dict get $layers $layer] + (max($dx, $dy) - min($dx, $dy)) / double($::dbu)}]
    }
  }
  dict set ::wire_cache $net $layers
  return $layers
}

proc wire_length {net} {
  tcl::mathop::+ 0.0 {*}[dict values [wire_of $net]]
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

proc layer_text {layers} {
  set sum [tcl::mathop::+ 0.0 {*}[dict values $layers]]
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

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trees
# A tree starts at a buffer whose input net is driven by neither a repeater
# nor a hold buffer. Hold buffers inside a tree are passed, so a bit is
# named by the register, macro or port at either end of the repeated wire.
set trees {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq ""} {
    continue
  }
  set net [[input_of $inst] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [kind_of [$driver getInst]] ne ""} {
    continue
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    set source [expr {[llength $bterms] ? [port_class [lindex $bterms 0]] : "(undriven)"}]
  } else {
    set source [pin_class $driver]
  }
  set counts [dict create]
  set layers [wire_of $net]
  set bits {}
  set frontier [list [list $inst [expr {$kind eq "hold" ? 0 : 1}] [wire_length $net]]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry buffer depth length
      set kind [kind_of $buffer]
      dict incr counts $kind
      set out_net [[output_of $buffer] getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      set layers [add_layers $layers [wire_of $out_net]]
      set reach [expr {$length + [wire_length $out_net]}]
      foreach iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[kind_of [$iterm getInst]] ne ""} {
          lappend next [list [$iterm getInst] [expr {$depth + [expr {[kind_of [$iterm getInst]] eq "hold" ? 0 : 1}]}] $reach]
        } else {
          lappend bits [list [pin_class $iterm] $depth $reach [ends_of $iterm]]
        }
      }
      foreach bterm [$out_net getBTerms] {
        lappend bits [list [port_class $bterm] $depth $reach [list [port_class $bterm]]]
      }
    }
    set frontier $next
  }
  if {[dict size $counts] == 1 && [dict exists $counts hold]} {
    continue
  }
  set starts [starts_of [input_of $inst]]
  if {![llength $starts]} {
    set starts [list $source]
  }
  lappend trees [list $starts $counts $layers $bits]
}

# Causes
# A bit is put down to the interface it crosses, from its worst path's ends
# and, where the path is not timed, from the tree's own driver and sinks.
proc cause_of {starts ends} {
  if {[lsearch -glob $ends "* register/SE"] >= 0} {
    return "scan enable"
  }
  if {[lsearch -glob $ends engine/hdr_*] >= 0} {
    return "header broadcast to the engines"
  }
  if {[lsearch -glob $ends engine/tbl_*] >= 0} {
    return "table to the engines"
  }
  if {[lsearch -glob $ends engine/*] >= 0} {
    return "other engine inputs"
  }
  if {[lsearch -glob $starts engine/*] >= 0} {
    return "PHV returns from the engines"
  }
  if {[lsearch -glob $starts "* file/r*"] >= 0 || [lsearch -glob $starts "* RAM/*"] >= 0} {
    return "register file and RAM read data"
  }
  if {[lsearch -glob $starts port*] >= 0} {
    return "port inputs"
  }
  if {[lsearch -glob $ends port*] >= 0} {
    return "port outputs"
  }
  if {[lsearch -glob $ends "* file/*"] >= 0 || [lsearch -glob $ends "* RAM/*"] >= 0} {
    return "register file and RAM inputs"
  }
  if {[lsearch -glob [concat $starts $ends] u_table*] >= 0} {
    return "table copy"
  }
  return "other"
}

proc short_list {items} {
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append text ", +[expr {[llength $items] - 3}]"
  }
  return $text
}

proc empty_entry {} {
  dict create nets 0 buffers [dict create] wire 0.0 layers [dict create] depths {} reaches {} spacings {} bits 0
}

set groups [dict create]
set details [dict create]
foreach tree $trees {
  lassign $tree starts counts layers bits
  set repeaters 0
  dict for {kind count} $counts {
    if {$kind ne "hold"} {
      incr repeaters $count
    }
  }
  set share [expr {1.0 / max(1, [llength $bits])}]
  set tree_wire [tcl::mathop::+ 0.0 {*}[dict values $layers]]
  set tree_causes {}
  foreach bit $bits {
    lassign $bit sink depth reach ends
    if {![llength $ends]} {
      set ends [list $sink]
    }
    set cause [cause_of $starts $ends]
    lappend tree_causes $cause
    foreach {table key} [list groups $cause details "$cause: [short_list $starts] -> [short_list $ends]"] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key [empty_entry]
      }
      set entry [dict get [set $table] $key]
      set kinds [dict get $entry buffers]
      dict for {kind count} $counts {
        if {$kind ne "hold"} {
          if {![dict exists $kinds $kind]} {
            dict set kinds $kind 0.0
          }
          dict set kinds $kind [expr {[dict get $kinds $kind] + $count * $share}]
        }
      }
      dict set entry buffers $kinds
      dict set entry wire [expr {[dict get $entry wire] + $tree_wire * $share}]
      dict set entry layers [add_layers [dict get $entry layers] [dict map {layer length} $layers {expr {$length * $share}}]]
      dict lappend entry depths $depth
      dict lappend entry reaches $reach
      dict lappend entry spacings [expr {$reach / ($depth + 1)}]
      dict incr entry bits
      dict set $table $key $entry
    }
  }
  # nets counted under the cause of most of their bits
  set ranked {}
  foreach cause [lsort -unique $tree_causes] {
    lappend ranked [list [llength [lsearch -all -exact $tree_causes $cause]] $cause]
  }
  set main [lindex [lsort -integer -decreasing -index 0 $ranked] 0 1]
  if {$main ne ""} {
    set entry [dict get $groups $main]
    dict incr entry nets
    dict set groups $main $entry
  }
}

proc row {label entry} {
  set kinds {}
  set repeaters 0.0
  foreach {kind count} [lsort -stride 2 -index 1 -real -decreasing [dict get $entry buffers]] {
    set repeaters [expr {$repeaters + $count}]
    lappend kinds [format "%s %.0f" $kind $count]
  }
  set bits [dict get $entry bits]
  set mean_of {{values} {expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}}}
  format "%-96s %6d %7.0f %6d %5.2f %4d %8.0f %7.1f %7.1f  %-42s  %s" $label [dict get $entry nets] $repeaters $bits \
    [apply $mean_of [dict get $entry depths]] [tcl::mathfunc::max 0 {*}[dict get $entry depths]] \
    [dict get $entry wire] [apply $mean_of [dict get $entry reaches]] [apply $mean_of [dict get $entry spacings]] \
    [layer_text [dict get $entry layers]] [join $kinds {, }]
}

set header [format "%-96s %6s %7s %6s %5s %4s %8s %7s %7s  %-42s  %s" group nets buffers bits mean max "wire um" \
  "um/bit" spacing layers kinds]
puts "By cause"
puts $header
set lines {}
dict for {key entry} $groups {
  lappend lines [list [tcl::mathop::+ 0.0 {*}[dict values [dict get $entry buffers]]] [row $key $entry]]
}
foreach line [lsort -real -decreasing -index 0 $lines] {
  puts [lindex $line 1]
}

puts "\nBy start and end of the worst path through each bit (10 buffers or more)"
puts $header
set lines {}
dict for {key entry} $details {
  set buffers [tcl::mathop::+ 0.0 {*}[dict values [dict get $entry buffers]]]
  if {$buffers >= 10} {
    lappend lines [list $buffers [row $key $entry]]
  }
}
foreach line [lsort -real -decreasing -index 0 $lines] {
  puts [lindex $line 1]
}

set total 0
foreach tree $trees {
  dict for {kind count} [lindex $tree 1] {
    if {$kind ne "hold"} {
      incr total $count
    }
  }
}
puts "\n$total slew, timing and port buffers in [llength $trees] nets"
