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
set before_tree {}
foreach inst [$block getInsts] {
  dict set before_tree [$inst getName] 1
}
set_wire_rc -clock -layer M6
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# The repeaters of the tree's long wires are named wire*, and move_far_clock_sinks takes
# any clock load not named clkbuf_* for a register. Run 28 gave such a repeater a BUFx4 of
# its own, which put the 53 flops behind it 100 ps after the rest, so the repeaters are
# renamed as tree buffers.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_tree $name] && [string match wire* $name]} {
    $inst rename clkbuf_$name
  }
}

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

# Leaves and branches of the register tree
# The tree builder's branch to the west channels, where port 0's head-length buffer stands,
# came out 50 ps after the other flops (run 28), and its leaves spread over 55 ps, the largest
# share of the block's skew in flat timing. A branch whose flops all lie more than half the
# balance after the flops' mean, and the balance on average, is moved up its tree to the net
# that takes out about that much. Leaves that are then earlier than the mean by more than
# the balance get delay buffers ahead of them, like the partitions below.
set clock_balance 8
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_arrival {inst} {
  if {$inst eq ""} {
    return 0.0
  }
  return [clock_pin_arrival [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]]
}

# flops of clk under every buffer of the tree, with each buffer's parent
proc tree_subtrees {} {
  set subtrees {}
  set parents {}
  set leaves {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::partition_masters} {
      continue
    }
    set arrival [clock_pin_arrival $pin]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [[clock_driver $net] getName] $pin
    while {[set driver [clock_driver $net]] ne ""} {
      dict lappend subtrees [$driver getName] [list $pin $arrival]
      set net [[$driver findITerm A] getNet]
      dict set parents [$driver getName] [clock_driver $net]
    }
  }
  return [list $subtrees $parents $leaves]
}

proc flops_mean {} {
  set flops [flop_clock_arrivals]
  return [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
}

proc late_branch {name} {
  set arrivals [lmap entry [dict get $::subtrees $name] {lindex $entry 1}]
  set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {[tcl::mathfunc::min {*}$arrivals] > $::mean + $::clock_balance / 2.0 && $average > $::mean + $::clock_balance}]
}

# A moved branch takes a longer wire from its new net, so a second pass moves what is still late.
set groups {}
foreach pass {1 2} {
  set mean [flops_mean]
  lassign [tree_subtrees] subtrees parents leaves
  dict for {name entries} $subtrees {
    set parent [dict get $parents $name]
    if {![late_branch $name] || ($parent ne "" && [late_branch [$parent getName]])} {
      continue
    }
    set inst [$block findInst $name]
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    set input [$inst findITerm A]
    set start [driver_arrival $parent]
    set target [$input getNet]
    while {$parent ne "" && $late - ($start - [driver_arrival $parent]) > $clock_balance / 2.0} {
      set target [[$parent findITerm A] getNet]
      set parent [clock_driver $target]
    }
    $input disconnect
    $input connect $target
    puts [format "late branch %s: %d flops %.1f ps after the mean, fed from %s" $name [llength $entries] $late [$target getName]]
    dict set groups $name [list $name/A [lmap entry $entries {lindex $entry 0}]]
  }

  # buffers that the moves left without a load
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      }
    }
  }
  if {[dict size $groups]} {
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
  }
}

# offset of a partition or a group of flops from the flops' mean
proc clock_offset {name} {
  set mean [flops_mean]
  if {[dict exists $::groups $name]} {
    set arrivals [lmap pin [lindex [dict get $::groups $name] 1] {clock_pin_arrival $pin}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  }
  return [partition_clock_offset $name $mean]
}

# Delay buffers (about 13 to 25 ps each) ahead of a pin while it is early by more than the
# balance. The last one then takes whichever size leaves the offset nearest zero, or goes
# again if none is nearer than without it (run 28: one took u_queue0 from -11 to +15 ps).
proc remove_delay_buffer {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set buffer [clock_driver $net]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  estimate_parasitics -placement
}

set delay_cell [lindex $clock_buffers 0]
set delay_sizes [lmap size {2 3 4 5 6f} {expr {"BUFx${size}_ASAP7_75t_[lindex $flavours 0]"}}]
proc balance_pin {name pins balance} {
  set offset [clock_offset $name]
  set before $offset
  set added 0
  while {$offset < -$balance && $added < 24} {
    set before $offset
    insert_buffer \
      -buffer_cell $::delay_cell \
      -load_pins [get_pins $pins] \
      -buffer_name clock_delay \
      -net_name clock_delay_net
    estimate_parasitics -placement
    set offset [clock_offset $name]
    incr added
  }
  if {$added} {
    set pin [lindex $pins 0]
    set buffer [clock_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
    set best [list [expr {abs($offset)}] [[$buffer getMaster] getName]]
    foreach size $::delay_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set trial [clock_offset $name]
      if {abs($trial) < [lindex $best 0]} {
        set best [list [expr {abs($trial)}] $size]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set offset [clock_offset $name]
    if {abs($before) < abs($offset)} {
      remove_delay_buffer $pin
      incr added -1
      set offset [clock_offset $name]
    }
  }
  puts [format "%s: %d delay buffers, clock offset %.1f ps" $name $added $offset]
}

dict for {name group} $groups {
  balance_pin $name [lindex $group 0] $clock_balance
}

# Early leaves, outside the moved branches, once those are balanced. Flops hung straight on a
# net that also feeds buffers of the tree get their delay buffer at their own clock pins, so
# that the branches below stay as they are.
set moved {}
dict for {name group} $groups {
  foreach pin [lindex $group 1] {
    dict set moved [get_full_name $pin] 1
  }
}
set mean [flops_mean]
lassign [tree_subtrees] subtrees parents leaves
set early {}
dict for {name pins} $leaves {
  if {[dict exists $moved [get_full_name [lindex $pins 0]]] || [dict exists $groups $name]} {
    continue
  }
  set arrivals [lmap pin $pins {clock_pin_arrival $pin}]
  if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] >= $mean - $clock_balance} {
    continue
  }
  set flops {}
  foreach pin $pins {
    dict set flops [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
  set feed $name/A
  foreach iterm [[[[$block findInst $name] getFirstOutput] getNet] getITerms] {
    set load [$iterm getInst]
    set output [$load getFirstOutput]
    if {[$iterm isInputSignal] && ![dict exists $flops [$load getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set feed [lmap pin $pins {get_full_name $pin}]
      break
    }
  }
  dict set groups $name [list $feed $pins]
  lappend early $name
}
foreach name $early {
  balance_pin $name [lindex [dict get $groups $name] 0] $clock_balance
}
puts "register tree: [dict size $groups] branches and leaves balanced"

# While a partition is later than the top's flops, the register tree's root is delayed. A
# partition still earlier than the flops then gets delay buffers ahead of its own driver.
# Run 20's balance within 20 ps left the flow partition 16 ps after the flops in flat timing.
set root_delays 0
proc partition_offsets {} {
  set mean [flops_mean]
  return [lmap iterm $::partition_pins {partition_clock_offset [[$iterm getInst] getName] $mean}]
}
while {[tcl::mathfunc::max {*}[partition_offsets]] > $clock_balance / 2.0 && $root_delays < 64} {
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
  balance_pin $instance clock_$instance/A [expr {$clock_balance / 2.0}]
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
