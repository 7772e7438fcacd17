# Placed cells of a routed level by what they serve

read_db $::env(BREAKDOWN_DATABASE)
set block [ord::get_db_block]

set counts [dict create]
foreach kind {logic registers "clock gates" "clock tree" "hold padding" "port buffers" "slew and timing buffers" spares "spares in use" taps} {
  dict set counts $kind 0
}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $cell]} {
    incr left_out
    continue
  }
  if {[string match TAPCELL* $cell]} {
    set kind taps
  } elseif {[string match spare_* $name]} {
    set kind spares
    set output [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }] 0]
    if {![string match TIE* $cell] && $output ne ""} {
      set kind "spares in use"
    }
  } elseif {[string match hold* $name]} {
    set kind "hold padding"
  } elseif {[string match ICG* $cell]} {
    set kind "clock gates"
  } elseif {[regexp {^(clkbuf|clkload|clone_|clock_|macro_clock|aclk_delay)} $name]} {
    set kind "clock tree"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    set kind registers
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind "port buffers"
  } elseif {[regexp {^(load_slew|rebuffer|max_cap|split|wire)[0-9]+} $name]} {
    set kind "slew and timing buffers"
  } else {
    set kind logic
  }
  dict incr counts $kind
}
set total 0
dict for {kind count} $counts {
  puts [format "%7d  %s" $count $kind]
  incr total $count
}
puts [format "%7d  placed cells in all, %d without the taps, %d without the taps and unused spares (macros, fill and decap cells, %d, not counted)" \
  $total [expr {$total - [dict get $counts taps]}] [expr {$total - [dict get $counts taps] - [dict get $counts spares]}] $left_out]
