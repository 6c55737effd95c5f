set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl

read_db $out/grt.odb
set ::clock_tree_built 1
read_flow_constraints

# the guides come with the database from global routing
if {![grt::have_routes]} {
  error "no global routes in $out/grt.odb"
}

# Run 9's flow partition went from 20,533 markers to 12 in 16 passes, and 48 more passes
# ended at 37. The markers left go to the ECO stage, which reroutes what its repair changes.
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 16 \
  -verbose 1

write_db $out/route.odb
