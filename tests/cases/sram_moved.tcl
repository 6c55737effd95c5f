read_db $::env(ODB)

# carry the westmost SRAM 400 um east, away from its wrapper's registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set inst [lindex $macros 0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 400 * $dbu}] $y
$inst setPlacementStatus FIRM
puts "moved [$inst getName] 400 um east"

write_db $::env(OUT)
