read_db $::env(ODB)

# the westmost queue partition 5 um further west, so its channel to the next one widens
set block [ord::get_db_block]
set inst [$block findInst u_queue0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 5 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus FIRM
puts "moved u_queue0 5 um west"

write_db $::env(OUT)
