set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
read_partition_corners

read_db $out/placed.odb
read_top_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition clock pins off the tree while it is built
# The tree builder gives macros a tree of their own and then delays the register tree to
# match it, and it ignores set_clock_latency on pins. The pins are fed afterwards, each by a
# buffer of its own, and balanced to the insertion delay of their views by hand.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# register tree
set_wire_rc -clock -layer M6
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

source $::env(FLOW_DIR)/clock_sinks.tcl
move_far_clock_sinks $clock_sink_distance

# one driver per partition, just north of its pin, on the clock port's net
set port_net [[$block findBTerm clk] getNet]
set tree_roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $partition_pins {
  set name clock_[[$iterm getInst] getName]
  set driver [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
  lassign [$iterm getAvgXY] found x y
  $driver setLocation $x [expr {$y + 2 * $dbu}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $net
  $iterm connect $net
}
global_connect
repair_clock_nets

# propagated clocks from here on, and port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_top_constraints
set_wire_rc -clock -layer M6
estimate_parasitics -placement
partition_clock_report $reports/cts_partition_clocks_before.txt

proc clock_offsets {} {
  set flops [flop_clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set offsets {}
  foreach iterm $::partition_pins {
    set instance [[$iterm getInst] getName]
    dict set offsets $instance [partition_clock_offset $instance $mean]
  }
  return $offsets
}

# Balance within 20 ps, one delay buffer at a time. While a partition is later than the top's
# flops, the register tree's root is delayed. A partition still earlier than the flops then
# gets delay buffers ahead of its own driver.
set delay_cell [lindex $clock_buffers 0]
set root_delays 0
while {[tcl::mathfunc::max {*}[dict values [clock_offsets]]] > 20 && $root_delays < 64} {
  foreach iterm $tree_roots {
    set root [$iterm getInst]
    insert_buffer \
      -buffer_cell $delay_cell \
      -load_pins [get_pins [$root getName]/[[$iterm getMTerm] getName]] \
      -buffer_name clock_root_delay \
      -net_name clock_root_delay_net
  }
  estimate_parasitics -placement
  incr root_delays
}
puts "register tree: $root_delays delay buffers at the root"
foreach iterm $partition_pins {
  set instance [[$iterm getInst] getName]
  for {set step 0} {$step < 24} {incr step} {
    set offset [dict get [clock_offsets] $instance]
    if {$offset > -20} {
      break
    }
    insert_buffer \
      -buffer_cell $delay_cell \
      -load_pins [get_pins clock_$instance/A] \
      -buffer_name clock_delay_$instance \
      -net_name clock_delay_${instance}_net
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay buffers, clock offset %.1f ps" $instance $step $offset]
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt
partition_clock_report $reports/cts_partition_clocks.txt

# setup, then hold at the fast corner with delay cells allowed
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/cts.odb
estimate_parasitics -placement
stage_report cts
