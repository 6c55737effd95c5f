source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl

read_db $out/repair.odb
read_top_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/placed.odb
estimate_parasitics -placement
stage_report placed
