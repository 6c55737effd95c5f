source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl

read_db $out/pdn.odb
read_top_constraints

# Head-length buffers at the flow partition's return pins
# A return leaves the buffer's entry registers through the read mux to the flow partition's
# ret_* pins without another register. Placed by wire length, port 1's entries stood in the
# channel west of u_flow and its read pointer in the north channel, and at global route the
# path missed by 212.5 ps (run 28). The registers that feed ret_* therefore stand in the north
# channel over the return pins, and the long wire falls on the south pins' side, whose
# budget leaves about 600 ps inside. The detailed placer keeps every other cell out of a
# region, so the region takes only the upper rows of the channel, and the read muxes and
# buffers stand beneath it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow [$block findInst u_flow]
lassign [$flow getLocation] flow_x flow_y
set pins_west 1e12
set pins_east -1e12
foreach mterm [[$flow getMaster] getMTerms] {
  if {![string match ret_* [$mterm getName]]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pins_west [expr {min($pins_west, $flow_x + [$box xMin])}]
      set pins_east [expr {max($pins_east, $flow_x + [$box xMax])}]
    }
  }
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block return_buffers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {int($pins_west - $return_region_reach * $dbu)}] \
  [expr {[$core yMax] - int($return_region_height * $dbu)}] \
  [expr {int($pins_east + $return_region_reach * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region return_buffers]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^g_port\\\[[0-3]\\\]\.u_south\.(entry_q|read_q|write_q|held_q|taken_q|credits_q)} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "return buffers: %d registers in x %.1f to %.1f um" $members \
  [expr {$pins_west / $dbu - $return_region_reach}] [expr {$pins_east / $dbu + $return_region_reach}]]

# Placement by wire length and routability alone. With the partitions' routed views, the
# timing-driven mode stopped in each of its iterations, virtual or not, with RSZ-2008 (wire step
# options empty) on a long-wire repeater that its own repair had inserted (run 30). The
# repair stage then buffers and sizes the top's paths.
global_placement \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1
global_connect

write_db $out/gplace.odb
estimate_parasitics -placement
stage_report gplace
