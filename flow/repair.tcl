source $::env(FLOW_DIR)/open.tcl

read_db $out/stitch.odb
read_flow_constraints

# A single tie cell drives every constant input after synthesis, such as the write masks of
# the metering macros, so it is repeated beside each load. This comes ahead of the parasitics
# estimate, which the new cells would leave out of step.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement

# ports
buffer_ports -inputs -outputs

# slew, capacitance and fanout
repair_design

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# cells added since the power grid was built join the supply nets
global_connect

write_db $out/repair.odb
estimate_parasitics -placement
stage_report repair
