set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
read_partition_corners

read_db $out/relink.odb

# fill after routing: the filler and decap cells have no pins, only the rails
filler_placement $filler_masters
check_placement -verbose
global_connect

# database, DEF and netlist before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach master [concat $filler_masters [list $tap_master]] {
  lappend physical_only $master
}
write_verilog -remove_cells $physical_only $out/final.v

# The platform has one set of extraction rules, so every corner reads the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out/final_$corner.spef
}
set ::clock_tree_built 1
set budget_spef $out/final_SS.spef
read_top_constraints
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}

stage_report final
report_clock_skew > $reports/final_skew.txt
report_clock_latency -include_internal_latency > $reports/final_latency.txt
partition_clock_report $reports/final_partition_clocks.txt
