set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
read_partition_corners

read_db $out/grt.odb
set ::clock_tree_built 1
read_top_constraints

# the guides come with the database from global routing
if {![grt::have_routes]} {
  error "no global routes in $out/grt.odb"
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $out/route.odb
