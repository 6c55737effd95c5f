read_db $::env(ODB)

# arr_valid moved along the north edge from u_flow to the middle of u_queue1
set block [ord::get_db_block]
set bterm [$block findBTerm arr_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set span [[$block findInst u_queue1] getBBox]
set target [expr {([$span xMin] + [$span xMax]) / 2}]
set width [expr {[$box xMax] - [$box xMin]}]
lassign [list [$box yMin] [$box yMax]] y0 y1
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$target - $width / 2}] $y0 [expr {$target - $width / 2 + $width}] $y1
$bpin setPlacementStatus PLACED
puts "moved arr_valid over u_queue1"

write_db $::env(OUT)
