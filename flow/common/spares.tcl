# Spare gates, after global placement
#
# Groups go where the logic is, so that a later metal-only change finds a
# group of every kind within PRS_SPARE_RADIUS of any logic cell. The spares'
# inputs are tied low and the gates are dont_touch, so that repair, the tree
# builder and the kit update ECO leave them as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flavour $::env(PRS_SPARE_FLAVOUR)
set group_kinds $::env(PRS_SPARE_GROUP)
set work [file join $::env(REPORTS_DIR) spares]
file mkdir $work

# logic cells and macros
set table [open $work/cells.txt w]
set core [$block getCoreArea]
puts $table [format "core %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / $dbu}
}]]
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $table [format "block %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set label -
  if {[string match SDF* [$master getName]]} {
    set label [lindex [split [$inst getName] .] 0]
  }
  puts $table [format "cell %.3f %.3f %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $label]
  incr logic
}
close $table

# group size, tie cells by input count, and the most groups that the cap allows
set per_group 0
set inputs 0
foreach entry $group_kinds {
  lassign [split $entry :] kind count
  set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 970 "Spares: no cell ${kind}_ASAP7_75t_$flavour"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
  incr per_group $count
}
set tie_fanout $::env(PRS_SPARE_TIE_FANOUT)
set ties_per_group [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
set group_cells [expr {$per_group + $ties_per_group}]
set limit [expr {int($logic * $::env(PRS_SPARE_MAX_PCT) / 100.0 / $group_cells)}]

# Groups of their own beside named registers (PRS_SPARE_ANCHORS, pattern:count):
# where a register's input logic has too little slack for a patch to reach
# the nearest cover group, the anchored groups stand at the registers' mean
# place, stacked upward two rows a group. They count against the cap.
set anchored {}
if {[info exists ::env(PRS_SPARE_ANCHORS)]} {
  foreach entry $::env(PRS_SPARE_ANCHORS) {
    lassign [split $entry :] pattern count
    set xs 0.0
    set ys 0.0
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr found
      }
    }
    if {!$found} {
      utl::error FLW 972 "Spares: no instance matches the anchor $pattern"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend anchored [list [expr {$xs / $found}] [expr {$ys / $found}] $index $pattern $found]
    }
  }
}
set limit [expr {$limit - [llength $anchored]}]

exec python3 [file join [file dirname [info script]] spare_sites.py] $work/cells.txt \
  --radius $::env(PRS_SPARE_RADIUS) --limit $limit --out $work/groups.txt >@ stdout 2>@ stderr
if {[llength $anchored]} {
  set count [llength [split [string trim [read [set handle [open $work/groups.txt]]]] "\n"]]
  close $handle
  set handle [open $work/groups.txt a]
  set pitch [expr {2.0 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  foreach entry $anchored {
    lassign $entry x y index pattern found
    puts $handle [format "%d %.3f %.3f 0 anchor:%s:%d" $count $x [expr {$y + $index * $pitch}] $pattern $found]
    utl::info FLW 973 [format "Spares: group %d beside the %d instances of %s at (%.1f, %.1f)" $count $found $pattern $x [expr {$y + $index * $pitch}]]
    incr count
  }
  close $handle
}

# A group is two rows of gates round its site; detailed placement makes the
# sites legal later.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set created 0
set handle [open $work/groups.txt]
while {[gets $handle line] >= 0} {
  lassign $line group x y
  set cells {}
  foreach entry $group_kinds {
    lassign [split $entry :] kind count
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index]
    }
  }
  for {set index 0} {$index < $ties_per_group} {incr index} {
    lappend cells [list TIELOx1 $index]
  }

  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 0]_ASAP7_75t_$flavour]
    incr width [$master getWidth]
  }
  set left [expr {round($x * $dbu - $width / 4)}]
  set cursor $left
  set bottom [expr {round($y * $dbu) - $row_height}]

  set instances {}
  foreach cell $cells {
    lassign $cell kind index
    set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
    set name [format "spare_%02d_%s_%d" $group [string tolower [regsub {x[0-9]+$} $kind ""]] $index]
    set inst [odb::dbInst_create $block $master $name]
    if {$cursor - $left > $width / 2} {
      set cursor $left
      incr bottom $row_height
    }
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    lappend instances $inst
    incr created
  }

  # every input tied low, spread over the group's tie cells
  set ties [lrange $instances end-[expr {$ties_per_group - 1}] end]
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
  }
  set next 0
  foreach inst [lrange $instances 0 end-$ties_per_group] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [lindex $tie_nets [expr {$next / $tie_fanout}]]
        incr next
      }
    }
  }
  foreach inst $instances {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}
close $handle
global_connect
utl::info FLW 971 "Spares: $created cells in [expr {$created / $group_cells}] groups of $group_cells, beside $logic placed cells"
