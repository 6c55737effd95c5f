set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl

read_db $out/grt.odb
set ::clock_tree_built 1
read_flow_constraints

# the guides come with the database from global routing
if {![grt::have_routes]} {
  error "no global routes in $out/grt.odb"
}

set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $out/route.odb
