set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5

# signals on M2 to M5, the clock on M4 and M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Ten rounds of rip-up and reroute show where the overflow stays. Each round takes about a
# minute on the flow partition, and the default of fifty held a run for most of an hour.
global_route \
  -congestion_iterations 10 \
  -congestion_report_file $reports/grt_congestion.rpt \
  -allow_congestion \
  -verbose

# Repair against the routes' parasitics, then route again. An incremental route after each
# buffer stopped the flow partition's repair with GRT-0232 where the first route had left
# overflow, so the whole design is routed once more instead.
estimate_parasitics -global_routing
timing_report $reports/grt_before_repair_timing.txt
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route \
  -congestion_iterations 10 \
  -congestion_report_file $reports/grt_repaired_congestion.rpt \
  -allow_congestion \
  -verbose

check_placement -verbose
global_connect

write_db $out/grt.odb
estimate_parasitics -global_routing
stage_report grt
