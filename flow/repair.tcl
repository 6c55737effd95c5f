source $::env(FLOW_DIR)/open.tcl

read_db $out/stitch.odb
read_flow_constraints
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
