source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl

read_db $out/pdn.odb
read_top_constraints

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1
global_connect

write_db $out/gplace.odb
estimate_parasitics -placement
stage_report gplace
