set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
read_partition_corners

read_db $out/cts.odb
set ::clock_tree_built 1
read_top_constraints
set_wire_rc -clock -layer M6

# Signals on M2 to M7 and the clock on M4 to M7. Over the partitions, whose abstracts block
# M1 to M5, only M6 and M7 are free. The worst 5% of the nets by slack are routed first, and
# the resistance-aware mode gives them the upper layers. That takes the scan outputs of the
# east partitions, about 800 um long, off M2 to M4.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route \
  -congestion_iterations 30 \
  -critical_nets_percentage 5 \
  -congestion_report_file $reports/grt_congestion.rpt \
  -allow_congestion \
  -resistance_aware \
  -verbose

# Repair against the routes' parasitics, then route again. With overflow left by the first
# route, the incremental route after each buffer held repair_design for over 40 minutes.
estimate_parasitics -global_routing
timing_report $reports/grt_before_repair_timing.txt
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route \
  -congestion_iterations 30 \
  -critical_nets_percentage 5 \
  -congestion_report_file $reports/grt_repaired_congestion.rpt \
  -allow_congestion \
  -resistance_aware \
  -verbose

check_placement -verbose
global_connect

write_db $out/grt.odb
estimate_parasitics -global_routing
stage_report grt
