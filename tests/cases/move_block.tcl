# Bad input for the outline check: one block moved sideways, which widens its channel
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set inst [$block findInst $::env(MOVE_INSTANCE)]
lassign [$inst getLocation] x y
set shift [expr {round($::env(MOVE_X_UM) * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
write_db $::env(MOVE_OUTPUT)
