# Hold buffers taken out where hold is met without them
#
# The repair on the global routes pads hold in passes that alternate with
# setup repair, and a pass pads against slacks that later passes and the
# incremental routes improve again. On route 15 the PHV returns took 4,459
# hold buffers there, yet 1,074 of their 1,109 bits met hold at sign-off with
# the whole chain taken away. Each pass here removes the first buffer of every
# chain whose loads keep PRS_HOLD_RECOVERY_MARGIN of hold slack without it at
# the fast corner, and stay out of hold violation with the slow corner's
# larger delay. The slack read is the worst over the corners, so both tests
# are safe, and a hold repair at the end mends an end that the changed wires
# leave short.

set block [ord::get_db_block]
set recovered 0
set kept {}
for {set pass 1} {$pass <= $::env(PRS_HOLD_RECOVERY_PASSES)} {incr pass} {
  estimate_parasitics -global_routing
  set removable {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match hold* $name] || [$inst isDoNotTouch] || $name in $kept} {
      continue
    }

    # first buffer of its chain only, so that no two removals in one pass add up
    set input_net [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }

    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set slack [get_property $output slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    set fast 0.0
    set slow 0.0
    foreach edge {rise fall} {
      set fast [expr {max($fast, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
      set slow [expr {max($slow, [get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge])}]
    }
    if {$slack - $fast >= $::env(PRS_HOLD_RECOVERY_MARGIN) && $slack - $slow >= 0} {
      lappend removable $name
    }
  }
  if {![llength $removable]} {
    break
  }

  # remove_buffers with no instance strips every buffer in the design
  global_route -start_incremental
  remove_buffers [get_cells $removable]
  global_route -end_incremental

  # The remover keeps a buffer that drives a port, and a pass that takes
  # nothing out must end the loop, since each pass reroutes around congestion.
  set removed 0
  foreach name $removable {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    } else {
      lappend kept $name
    }
  }
  incr recovered $removed
  utl::info FLW 949 "Hold: pass $pass took out $removed hold buffers"
  if {!$removed} {
    break
  }
}
estimate_parasitics -global_routing
if {$recovered} {
  global_route -start_incremental
  repair_timing_helper -hold {*}$::env(PRS_REPAIR_TIMING_ARGS)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
utl::info FLW 958 "Hold: $recovered hold buffers taken out where hold is met without them"
