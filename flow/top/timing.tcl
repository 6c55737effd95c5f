set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
read_partition_corners

read_db $out/final.odb
read_sdc $::env(CONSTRAINTS_DIR)/$level.sdc
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}
timing_report $reports/final_$::env(SIGNOFF_MODE)_timing.txt
