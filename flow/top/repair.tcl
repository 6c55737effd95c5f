source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl

read_db $out/stitch.odb
read_top_constraints
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement

# test_mode is held at 0 in these constraints, and neither buffer_ports nor repair_design
# touches a net under case analysis, so it is lifted while they run
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

write_db $out/repair.odb
estimate_parasitics -placement
stage_report repair
