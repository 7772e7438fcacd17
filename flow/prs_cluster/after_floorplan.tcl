# Scan flops and register file ties, after the floorplan

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Write masks
# The RTL ties every register file's write mask high, and the flow gives each
# tied pin a tie cell of its own, 64 cells and nets in every pin channel. One
# tie cell now serves the whole mask of a file, and dont_touch keeps the
# repairs from parting it again.
set block [ord::get_db_block]
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend regfiles $inst
  }
}
set shared_ties {}
set removed_ties 0
foreach inst $regfiles {
  set mask_net NULL
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set tie NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set tie [$driver getInst]
      }
    }
    if {$tie eq "NULL" || ![string match TIEHI* [[$tie getMaster] getName]]} {
      utl::error FLW 920 "Ties: [$iterm getName] is not driven by a tie-high cell"
    }
    if {$mask_net eq "NULL"} {
      set mask_net $net
      lappend shared_ties $tie
      continue
    }
    if {$net eq $mask_net} {
      continue
    }
    $iterm disconnect
    $iterm connect $mask_net
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed_ties
    }
  }
}
foreach tie $shared_ties {
  set_dont_touch [get_cells [$tie getName]]
  set_dont_touch [get_nets [[$tie findITerm H] getNet]]
}
utl::info FLW 921 "Ties: [llength $shared_ties] tie cells serve the register files' write masks, $removed_ties removed"
