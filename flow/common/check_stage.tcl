# Constraints, macro placement and supplies of one stage's database
#
# Fails on a query of the SDC that matches nothing, on an unconstrained or
# unclocked endpoint, on a macro placed outside the core, off the grid or over
# another, and on a supply pin or grid that is not connected.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set faults 0
proc fault {text} {
  global faults
  puts "FAULT $text"
  incr faults
}

# constraints, with every query that comes back empty noted
set ::empty_queries {}
proc note_empty {command code result operation} {
  if {$code == 0 && [llength $result] == 0} {
    lappend ::empty_queries $command
  }
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  trace add execution $query leave note_empty
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  trace remove execution $query leave note_empty
}
foreach command $::empty_queries {
  fault "constraint matches nothing: $command"
}

set report $::env(REPORTS_DIR)/check_setup_$::env(CHECK_MODE).txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks > $report
set text [string trim [read [open $report]]]
if {$text ne ""} {
  fault "timing setup, see $report:\n$text"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
}

# supplies: every supply pin on a supply net, and each grid connected
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr loose
    }
  }
}
if {$loose} {
  fault "$loose supply pins of instances are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fault "supply [$net getName] is not connected: $message"
  }
}

if {$faults} {
  puts "check_stage: $faults faults in mode $::env(CHECK_MODE)"
  exit 1
}
puts "check_stage: clean in mode $::env(CHECK_MODE)"
