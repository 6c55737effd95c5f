source $::env(FLOW_DIR)/open.tcl

read_db $out/placed.odb
read_flow_constraints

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

write_db $out/grt.odb
estimate_parasitics -global_routing
stage_report grt
