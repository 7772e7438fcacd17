# Kit update ECO of a level, on a copy of its frozen routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set common [file join [file dirname [file dirname [file normalize [info script]]]] flow common]
source [file join $common read_constraints.tcl]
source [file join $common route_violations.tcl]
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(RESULTS_DIR)

# clock nets' wire lengths on the start, against which detours are judged
set clock_lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set clock_lengths [$net getName] [[$net getWire] getLength]
  }
}
set reports $::env(REPORTS_DIR)
set figures [open $reports/eco_figures.txt w]

proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
  utl::info FLW 930 "ECO: $name $value"
}

# banned cells, on top of the base flow's bar
set banned {}
set handle [open $::env(ECO_KIT)/banned_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
  lappend banned $name
}
close $handle
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use $pattern
}
set handle [open $::env(ECO_KIT)/dont_use.txt]
lappend dont_use {*}[split [string trim [read $handle]] \n]
close $handle
set_dont_use $dont_use

# routing layers and reserve, as in the base flow
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# timing on extracted wires, one rules model for both corners
define_process_corner -ext_model_index 0 X
proc extract_and_time {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
  figure ${stage}_setup_slow_ps [format %.1f [worst_slack -max -corner slow]]
  figure ${stage}_setup_tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]]
  figure ${stage}_hold_fast_ps [format %.1f [worst_slack -min -corner fast]]
  figure ${stage}_hold_slow_ps [format %.1f [worst_slack -min -corner slow]]
  figure ${stage}_hold_tns_fast_ps [format %.1f [total_negative_slack -min -corner fast]]
}

extract_and_time start

# every instance as it stands, to find what the ECO changes
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

proc banned_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::banned [[$inst getMaster] getName]] >= 0} {
      incr count
    }
  }
  return $count
}

set start [snapshot]
figure start_cells [dict size $start]
figure start_xp_cells [banned_count]

# Remap table: xp function to a list of {cell {pin net ...}}. A twin with the
# same pins is swapped in place, anything else is rebuilt from new cells.
set remap {}
set handle [open $::env(ECO_REMAP)]
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  set name [lindex $line 0]
  set cells {}
  foreach part [split [string range $line [string length $name] end] ";"] {
    set pins {}
    foreach pair [lrange $part 1 end] {
      lappend pins {*}[split $pair =]
    }
    lappend cells [list [lindex $part 0] $pins]
  }
  dict set remap $name $cells
}
close $handle

remove_fillers
global_route -start_incremental

# nets whose wires must go: those of removed cells, gathered as they go
set touched_nets {}
proc touch_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] 1
  }
}

set swapped 0
set remapped 0
set remap_cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact $banned $master_name] < 0} {
    continue
  }
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> function flavour]} {
    utl::error FLW 931 "ECO: $master_name is not a kit cell name"
  }
  if {![dict exists $remap $function]} {
    utl::error FLW 932 "ECO: no entry for $function in $::env(ECO_REMAP)"
  }
  set cells [dict get $remap $function]
  set name [$inst getName]

  # a twin with the same pins goes in place
  if {[llength $cells] == 1} {
    lassign [lindex $cells 0] cell pins
    set identical 1
    dict for {pin net} $pins {
      if {$pin ne $net} {
        set identical 0
      }
    }
    if {$identical} {
      $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$flavour]
      incr swapped
      continue
    }
  }

  # remap: the last cell keeps the name and drives the output
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    touch_net [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  $inst rename ${name}_xp
  set index 0
  foreach entry $cells {
    lassign $entry cell pins
    incr index
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 933 "ECO: ${cell}_ASAP7_75t_$flavour is not in the library"
    }
    set new_name [expr {$index == [llength $cells] ? $name : "${name}_remap$index"}]
    set new [odb::dbInst_create $block $master $new_name]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    dict for {pin net_name} $pins {
      if {[dict exists $nets $net_name]} {
        set net [dict get $nets $net_name]
      } else {
        set net [odb::dbNet_create $block ${name}_remap_$net_name]
        dict set nets $net_name $net
      }
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    incr remap_cells
  }
  odb::dbInst_destroy $inst
  incr remapped
}
global_connect
figure swapped $swapped
figure remapped $remapped
figure remap_cells $remap_cells
set left [banned_count]
figure left_xp_cells $left
if {$left} {
  utl::error FLW 937 "ECO: $left xp cells are left after the swap and remap"
}

# Legalize with every cell that the ECO did not change locked, so that only
# swapped, remapped and new cells find new sites; the locks go again after.
#
# In the cluster's spine, with every neighbour locked, a swapped cell that had
# grown went up to 17 um away and its nets came out long and slow. There the
# unchanged logic and repair cells stay free too (ECO_LOCK_HELD_ONLY), so that
# the legalizer can shift them a little instead.
set repairable {_* hold* rebuffer* remap* load_slew*}
proc is_repairable {name} {
  foreach pattern $::repairable {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc legalize {reference} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $reference $name]} {
      continue
    }
    if {[info exists ::env(ECO_LOCK_HELD_ONLY)] && [is_repairable $name]} {
      continue
    }
    set was [dict get $reference $name]
    if {[lindex $was 3] eq [[$inst getMaster] getName] && [lrange $was 0 1] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

set locked [legalize $start]
utl::info FLW 934 "ECO: legalized with $locked cells locked"
global_route -end_incremental

# Repair may change the logic and the base flow's repair buffers. Registers,
# clock gates and buffers, port buffers and taps keep their cells and sites,
# since the kit update needs nothing of them and the sign-off holds them.
# The cluster's setup repair sizes and swaps cells and never buffers, as in
# its base flow, where buffering for setup rebuffered the whole spine.
set setup_sequence {}
if {[info exists ::env(SETUP_MOVE_SEQUENCE)]} {
  set setup_sequence [list -sequence $::env(SETUP_MOVE_SEQUENCE)]
}
# Slew and load on the nets that need them alone, every other net held. On
# the cluster, repair_design on all nets also buffers every net that runs into
# or over an engine for sharper edges (43,422 buffers in one try), so there
# it runs on the nets over the aim or over their load limit only.
source [file join $common nets_over_slew.tcl]
set load_report [file join $reports eco_capacitance.txt]

proc repair_nets_alone {aim} {
  set block [ord::get_db_block]
  set over [nets_over_slew $aim -load_report $::load_report]
  utl::info FLW 939 "ECO: [dict size $over] nets over $aim ps of slew or their load limit repaired alone"
  if {![dict size $over]} {
    return
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $over [$net getName]]} {
      $net setDoNotTouch 1
      lappend held [$net getName]
    }
  }
  repair_design
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

# The level's own repair options, where its settings give any: the cluster's
# hold repair pads only the ends that miss, as in its base flow.
set ::repair_options [expr {[info exists ::env(PRS_REPAIR_TIMING_ARGS)] ? $::env(PRS_REPAIR_TIMING_ARGS) : {}}]

proc repair {kinds {slew_aim ""}} {
  # Each entry: the cell, its place, and whether the repair may not touch it
  # only for this call.
  set held {}
  set newly_held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }

    # Cells that the base already marks dont_touch, such as the register
    # files' tie cells, can be moved by the repair too: they go back as well.
    set free 0
    if {![$inst isDoNotTouch]} {
      foreach pattern $::repairable {
        if {[string match $pattern $name]} {
          set free 1
        }
      }
    }
    if {!$free} {
      set for_repair [expr {![$inst isDoNotTouch]}]
      $inst setDoNotTouch 1
      lappend held [list $inst {*}[$inst getLocation] [$inst getOrient] $for_repair]
      incr newly_held $for_repair
    }
  }
  utl::info FLW 935 "ECO: $newly_held cells held through repair, [expr {[llength $held] - $newly_held}] more already dont_touch"
  if {"design" in $kinds && $slew_aim ne ""} {
    repair_nets_alone $slew_aim
  } elseif {"design" in $kinds} {
    repair_design
  }
  if {"setup" in $kinds} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::setup_sequence
  }
  if {"hold" in $kinds} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::repair_options
  }

  # The repair moves some cells off sagging rails, held ones too: they go back.
  set returned 0
  foreach entry $held {
    lassign $entry inst x y orient for_repair
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr returned
    }
    if {$for_repair} {
      $inst setDoNotTouch 0
    }
  }
  utl::info FLW 936 "ECO: $returned held or dont_touch cells moved by the repair were put back"
}

# What changed against a reference. Fill is counted apart, since it is
# removed and placed anew under the same names.
proc is_fill {master} {
  expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

# A Vt swap keeps the cell's outline and pins, so its wires can stay. The
# cluster keeps them, since its setup repair swaps some 2,000 cells that way.
set keep_vt_wires [info exists ::env(ECO_KEEP_VT_WIRES)]
proc same_footprint {was is} {
  regsub {_ASAP7_75t_\w+$} $was {} was
  regsub {_ASAP7_75t_\w+$} $is {} is
  expr {$was eq $is}
}

proc changes {reference} {
  set counts {added 0 removed 0 resized 0 resized_moved 0 moved 0 fill 0}
  set nets {}
  set current {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set current $name 1
    if {[is_fill $master]} {
      dict incr counts fill
      continue
    }
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $reference $name] || [is_fill [lindex [dict get $reference $name] 3]]} {
      dict incr counts added
    } else {
      set was [dict get $reference $name]
      if {[lindex $was 3] ne $master} {
        dict incr counts resized
        if {[lrange $was 0 2] ne $place} {
          dict incr counts resized_moved
        } elseif {$::keep_vt_wires && [same_footprint [lindex $was 3] $master]} {
          continue
        }
      } elseif {[lrange $was 0 2] ne $place} {
        dict incr counts moved
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name was} $reference {
    if {![dict exists $current $name] && ![is_fill [lindex $was 3]]} {
      dict incr counts removed
    }
  }
  list $counts $nets
}

# Refill every gap, none of one site, then new wires for every net whose
# pins changed or moved since the reference.
set rerouted {}
# a net to be routed again: its wire goes, and it counts as rerouted
proc unwire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set ::rerouted [$net getName] 1
}

proc refill_and_route {reference stage} {
  source [file join $::common fill_rows.tcl]
  set ::one_site_gaps_left $one_site_gaps

  lassign [changes $reference] counts nets
  set nets [dict merge $::touched_nets $nets]
  set ::touched_nets {}
  if {$stage eq "route" && [info exists ::env(ECO_FULL_ROUTE)]} {
    # Every signal and clock net is routed again, from a full global route with
    # the base flow's layer reserve, as the base flow routes. On the cluster's
    # route 9 the incremental route of the 24,000 nets that the swaps moved
    # left 23,598 violations beside the output stage, and this route left
    # about 4,200 after six passes (record Cluster ECO 2).
    set count 0
    foreach net [$::block getNets] {
      if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        unwire $net
        incr count
      }
    }
    source [expr {[info exists ::env(FASTROUTE_TCL)] ? $::env(FASTROUTE_TCL) : "$::env(PLATFORM_DIR)/fastroute.tcl"}]
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
      source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  } else {
    global_route -start_incremental
    set count 0
    dict for {name _} $nets {
      set net [$::block findNet $name]
      if {$net ne "NULL"} {
        unwire $net
        incr count
      }
    }
    global_route -end_incremental
  }
  figure ${stage}_nets_rerouted $count
  set report $::env(REPORTS_DIR)/eco_${stage}_drc.rpt
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  # The router ends a call once its count stops falling. In the cluster's
  # crowded spine a further call on the same wires gained nothing, so the
  # nets at the violations lose their wires too and are routed again. After
  # the full route that made things worse (1,080 violations became 15,853 in
  # three rounds), so there ECO_ROUTE_AGAIN further calls on the same wires
  # come first and ECO_RIPUP_ROUNDS sets the rounds that follow.
  set again [expr {[info exists ::env(ECO_ROUTE_AGAIN)] ? $::env(ECO_ROUTE_AGAIN) : 0}]
  for {set try 1} {$try <= $again && [route_violations $report]} {incr try} {
    utl::warn FLW 945 "ECO: [route_violations $report] routing violations left, routed again on the same wires"
    detailed_route -output_drc $report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
  set rounds [expr {[info exists ::env(ECO_RIPUP_ROUNDS)] ? $::env(ECO_RIPUP_ROUNDS) : 3}]
  for {set try 1} {$try <= $rounds && [route_violations $report]} {incr try} {
    set nets [violation_nets $report]
    utl::warn FLW 942 "ECO: [route_violations $report] routing violations left, [llength $nets] nets at them routed again"
    global_route -start_incremental
    foreach name $nets {
      set net [$::block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        unwire $net
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
  if {[route_violations $report]} {
    write_db $::env(RESULTS_DIR)/eco_failed.odb
    utl::error FLW 943 "ECO: [route_violations $report] routing violations left after the $stage route"
  }
  global_connect
}

proc violation_nets {report} {
  set nets {}
  set handle [open $report]
  foreach {_ name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    dict set nets $name 1
  }
  close $handle
  return [dict keys $nets]
}

# first round: repair on the global routes of the changed nets and the
# routes of the rest
estimate_parasitics -global_routing
global_route -start_incremental
set slew_aim [expr {[info exists ::env(ECO_SLEW_AIM_PS)] ? $::env(ECO_SLEW_AIM_PS) : ""}]

# Hold repair pads endpoints that meet hold narrowly. In the cluster those are
# the register files' write data, whose setup then fell by 60 ps once routed,
# so there hold is repaired in the first round only where it misses.
set kinds [expr {[info exists ::env(ECO_FIRST_KINDS)] ? $::env(ECO_FIRST_KINDS) : {design setup hold}}]
if {[info exists ::env(ECO_HOLD_IF_MISSED)] && [worst_slack -min -corner fast] >= $::env(HOLD_SLACK_MARGIN)} {
  set kinds [lsearch -all -inline -not -exact $kinds hold]
}
repair $kinds $slew_aim
legalize $start
global_route -end_incremental
estimate_parasitics -global_routing
figure global_route_setup_slow_ps [format %.1f [worst_slack -max -corner slow]]
figure global_route_hold_fast_ps [format %.1f [worst_slack -min -corner fast]]
refill_and_route $start route
extract_and_time route
if {[info exists ::env(ECO_ROUNDS)]} {
  write_db $out/eco_route.odb
}

# Further rounds repair on the extracted wires what the global routes
# misjudged, and route what they changed: one for the engine, and up to
# ECO_ROUNDS where set.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  set kinds {}
  if {[worst_slack -max -corner slow] < $::env(SETUP_SLACK_MARGIN)} {
    lappend kinds setup
  }
  if {[worst_slack -min -corner fast] < $::env(HOLD_SLACK_MARGIN)} {
    lappend kinds hold
  }
  set slew_aim ""
  if {[info exists ::env(ECO_ROUTED_SLEW_AIM_PS)]} {
    set slew_aim $::env(ECO_ROUTED_SLEW_AIM_PS)
    if {[dict size [nets_over_slew $slew_aim -load_report $load_report]]} {
      lappend kinds design
    }
  }
  if {![llength $kinds]} {
    break
  }
  set stage [expr {$round == 1 ? "repair" : "repair$round"}]
  set before [worst_slack -max -corner slow]
  set routed [snapshot]
  remove_fillers
  global_route -start_incremental
  repair $kinds $slew_aim
  legalize $routed
  global_route -end_incremental
  refill_and_route $routed $stage
  if {$round == $rounds} {
    break
  }

  # A round that leaves setup worse, with slew buffers on long new routes,
  # is the last: the next one made it worse still in a trial on the engine.
  # ECO_ROUND_AFTER_WORSE lets the next round mend such routes.
  extract_and_time $stage
  if {[worst_slack -max -corner slow] < $before && ![info exists ::env(ECO_ROUND_AFTER_WORSE)]} {
    utl::warn FLW 944 "ECO: setup fell in round $round, no further round"
    break
  }
}

# A reroute of many nets in a round can take a net far round the congestion
# of that moment: on the cluster on the fixed engine, a slew buffer's net ran
# 242 um for 44 um between its pins and left setup at -3.5 ps. Such nets are
# routed again alone once the rounds are done.
proc reroute_detours {ratio} {
  set nets {}
  foreach net [$::block getNets] {
    # A clock net that the rounds' routes left longer than on the start by
    # ECO_CLOCK_GROWTH: on Base 5 a leaf net of the output stage went from
    # 101 um to 151 um, and its port registers' clock 53 ps later.
    set name [$net getName]
    if {[info exists ::env(ECO_CLOCK_GROWTH)] && [dict exists $::clock_lengths $name] && [$net getWire] ne "NULL"
        && [[$net getWire] getLength] > $::env(ECO_CLOCK_GROWTH) * [dict get $::clock_lengths $name]} {
      lappend nets $net
      continue
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < 50000} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[$wire getLength] > $ratio * max($span, 10000)} {
      lappend nets $net
    }
  }
  utl::info FLW 946 "ECO: [llength $nets] nets routed over $ratio times their pins' span, or clock nets grown, routed again alone"
  if {![llength $nets]} {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    unwire $net
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/eco_detours_drc.rpt
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {[route_violations $report]} {
    write_db $::env(RESULTS_DIR)/eco_failed.odb
    utl::error FLW 947 "ECO: [route_violations $report] routing violations left after routing the detours again"
  }
}

if {[info exists ::env(ECO_DETOUR_RATIO)]} {
  reroute_detours $::env(ECO_DETOUR_RATIO)
}
extract_and_time final

lassign [changes $start] counts nets
dict for {kind count} $counts {
  figure cells_$kind $count
}
figure nets_rerouted [dict size $rerouted]
set left [banned_count]
figure final_xp_cells $left
if {$left} {
  utl::error FLW 938 "ECO: repair left $left xp cells"
}
figure final_one_site_gaps $one_site_gaps_left
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc
close $figures
