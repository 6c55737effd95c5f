read_db $::env(ODB)

# a top-level wire on M4 straight across the middle of the second queue partition
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set box [[$block findInst u_queue1] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set net [odb::dbNet_create $block case_stray]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [$box xMin] $y
$encoder addPoint [$box xMax] $y
$encoder end
puts "M4 wire of [$net getName] across u_queue1"

write_db $::env(OUT)
