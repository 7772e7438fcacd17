# Row fill ahead of detailed routing, every gap closed without FILLERxp5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source [file join [file dirname [info script]] check_rows.tcl]
if {$gaps} {
  utl::error FLW 907 "Rows: $gaps gaps left unfilled"
}
