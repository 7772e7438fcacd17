# Cluster outline from the engine abstract

# The flow repairs timing in this stage before it bars any cell, and would take
# RVT for most of the spine.
set_dont_use $::env(DONT_USE_CELLS)

# The layout program's own settings, which later stages read from the database
source $::env(CLUSTER_TOOL_SETTINGS)

set block [ord::get_db_block]
set engine [[ord::get_db] findMaster prs_engine]
if {$engine eq "NULL"} {
  error "outline.tcl: no prs_engine master; read the engine abstract first"
}
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]

# Two engine columns with the channel between them, rounded down to whole sites so that
# the channel never exceeds its limit.
set sites [expr {int(floor((2 * $engine_width + $::env(ENGINE_CHANNEL)) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]
if {$core_width < 2 * $engine_width} {
  error "outline.tcl: no room for two engine columns"
}

# Two engine rows, the gaps to the spine and the spine, rounded to whole rows
set rows [expr {int(round((2 * $engine_height + 2 * $::env(ENGINE_SPINE_GAP) + $::env(SPINE_HEIGHT)) / $row_height))}]
set core_height [expr {$rows * $row_height}]

set margin $::env(DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Cluster core %.3f x %.3f um (engines %.3f x %.3f, channel %.3f, spine %.3f)" \
  $core_width $core_height $engine_width $engine_height \
  [expr {$core_width - 2 * $engine_width}] \
  [expr {$core_height - 2 * $engine_height - 2 * $::env(ENGINE_SPINE_GAP)}]]
