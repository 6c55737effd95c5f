source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl

read_db $out/stitch.odb
read_top_constraints
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

write_db $out/repair.odb
estimate_parasitics -placement
stage_report repair
