# Fails on a one-site gap in the rows or a one-site filler, which the kit update bars

set block [ord::get_db_block]

# row pieces and cells by row height
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set cells {}
set one_site_fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLERxp5* [$master getName]]} {
    incr one_site_fillers
  }
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
}

# free runs between cells, in sites
set gaps 0
set one_site_gaps 0
set example ""
dict for {y pieces} $rows {
  set row_cells {}
  if {[dict exists $cells $y]} {
    set row_cells [lsort -integer -index 0 [dict get $cells $y]]
  }
  foreach piece $pieces {
    lassign $piece left right site
    set edge $left
    foreach cell [concat $row_cells [list [list $right $right]]] {
      lassign $cell cell_left cell_right
      if {$cell_right <= $left || $cell_left > $right} {
        continue
      }
      set width [expr {($cell_left - $edge) / $site}]
      if {$width == 1} {
        incr one_site_gaps
        set example [format "(%.3f, %.3f)" [expr {double($edge) / [$block getDbUnitsPerMicron]}] \
          [expr {double($y) / [$block getDbUnitsPerMicron]}]]
      } elseif {$width > 1} {
        incr gaps
      }
      set edge [expr {max($edge, $cell_right)}]
    }
  }
}

utl::info FLW 905 "Rows: $one_site_gaps gaps of one site, $gaps wider gaps, $one_site_fillers FILLERxp5"
if {$one_site_gaps || $one_site_fillers} {
  utl::error FLW 906 "Rows: $one_site_gaps one-site gaps (one at $example um) and $one_site_fillers FILLERxp5 cells, which only that filler can take"
}
