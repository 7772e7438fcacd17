# Engine outline from the synthesized netlist
#
# The core is sized so that everything placed in it (macros, cells, the scan
# flops that replace plain ones, port buffers and taps) fills PRS_UTILIZATION
# percent of it, at PRS_ASPECT_RATIO height to width. Repair and the clock
# tree come on top of that.

# The flow repairs timing in this stage before it bars any cell.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $scan_master $dbu] - $area}]
  }
}

set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_L] $dbu]
set port_buffers [expr {[llength [$block getBTerms]] * $buffer_area}]

# taps: one each 25 um of a 0.27 um row, and one at each end
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L] $dbu]
set utilization [expr {$::env(PRS_UTILIZATION) / 100.0}]
set aspect $::env(PRS_ASPECT_RATIO)
set placed [expr {$macro_area + $cell_area + $scan_growth + $port_buffers}]
set taps 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($placed + $taps) / $utilization}]
  set height [expr {sqrt($core_area * $aspect)}]
  set width [expr {$core_area / $height}]
  set taps [expr {$height / 0.27 * ($width / 25.0 + 2) * $tap_area}]
}

# Width snaps to 0.432 um (sites, M1/M3 and M5 tracks alike) and height to
# eight rows, so that the mirrored copies at the top stay on the grid.
set width [expr {0.432 * round($width / 0.432)}]
set height [expr {2.16 * round($height / 2.16)}]
# margins keep the core on the same grids as the die
set margin_x 1.296
set margin_y 1.08

puts [format "Outline: macros %.1f um2, cells %.1f, scan %.1f, port buffers %.1f, taps %.1f" \
  $macro_area $cell_area $scan_growth $port_buffers $taps]
puts [format "Outline: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" $width $height \
  [expr {100.0 * ($placed + $taps) / $width / $height}] \
  [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]

set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
