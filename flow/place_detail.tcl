source $::env(FLOW_DIR)/open.tcl

read_db $out/repair.odb
read_flow_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/placed.odb
estimate_parasitics -placement
stage_report placed
crossing_report $reports/placed_crossings.txt
