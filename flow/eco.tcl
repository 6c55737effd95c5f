set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_flow_constraints

# Parasitics of the routed wires, extracted in a session of its own, since extraction drops
# the router's patches from the database that it reads.
set ::env(EXTRACT_ODB) $out/route.odb
set ::env(EXTRACT_SPEF) $out/eco_before.spef
exec openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $out/eco_before.spef
}
timing_report $reports/eco_before_timing.txt

# cells as routed, to find what the repair adds, resizes or moves
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement

# Every net of a changed cell loses its wires, so that the router connects it afresh. The
# other wires stay as they are.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental

set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_placement -verbose
global_connect

write_db $out/eco.odb
