read_db $::env(ODB)

# turn the westmost SRAM about its centre, so its pins face the wrong way
set block [ord::get_db_block]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set inst [lindex $macros 0]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set turned [dict get {R0 R180 R180 R0 MY MX MX MY} [$inst getOrient]]
$inst setPlacementStatus PLACED
$inst setOrient $turned
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "turned [$inst getName] to $turned"

write_db $::env(OUT)
