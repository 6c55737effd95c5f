source $::env(FLOW_DIR)/open.tcl

read_db $out/placed.odb
read_sdc $::env(CONSTRAINTS_DIR)/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
timing_report $reports/placed_$::env(SIGNOFF_MODE)_timing.txt
