source $::env(FLOW_DIR)/open.tcl

read_db $out/pdn.odb
read_flow_constraints

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

# cells added since the power grid was built join the supply nets
global_connect

write_db $out/gplace.odb
estimate_parasitics -placement
stage_report gplace
