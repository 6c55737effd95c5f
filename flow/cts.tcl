set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl

read_db $out/placed.odb
read_flow_constraints

set block [ord::get_db_block]

# SRAM clock pins off the tree while it is built
# The tree builder puts macros on a tree of their own, which reaches them well before the
# registers beside them. They are hung on the register tree afterwards instead.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# register tree
# The platform estimates clock wires at the M4 average. The tree is routed on M4 and M5, and
# its long runs are on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -balance_levels
set_wire_rc -clock -layer M5


# SRAM clock pins on leaf buffers of their own
# Each macro clock pin gets a buffer of the tree's strongest kind beside it, driven by the net
# that drives the nearest leaf buffer, so that the macro is clocked at the depth of the
# registers next to it. Hung on a leaf net instead (run 7), the macros took that net's slew
# past 60 ps at the typical corner and were clocked 83 ps after their read registers. A pin
# takes 25 fF, so one BUFx8 for both pins of a macro still gave 88 ps of slew at SS.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  lassign [[$inst getFirstOutput] getAvgXY] found x y
  lappend leaves [list $inst $x $y]
}
if {![llength $leaves]} {
  error "no leaf buffer of the clock tree found"
}
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $clock_root_buffer]
set sram_index 0
set sram_buffer_places {}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  # beside the pin edge, outside the macro's halo
  set macro [$iterm getInst]
  set box [$macro getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  # A macro's two clock pins stand close together, and their buffers, stacked there by the
  # legalizer, made the worst IR drop of runs 16 and 17 (1.07% at a row's end under the last
  # M5 strap of a pin edge). A buffer within 3 um of another one moves 5.4 um down along the
  # pin edge.
  set y [expr {int($pin_y)}]
  set crowded 1
  while {$crowded} {
    set crowded 0
    foreach place $sram_buffer_places {
      lassign $place other_x other_y
      if {abs($other_x - $x) < $dbu && abs($other_y - $y) < 3 * $dbu} {
        set crowded 1
        set y [expr {$y - int(5.4 * $dbu)}]
        break
      }
    }
  }
  lappend sram_buffer_places [list $x $y]

  set buffer [odb::dbInst_create $block $master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$macro getName]/[[$iterm getMTerm] getName] on [$buffer getName], fed by [$parent getName] of [$best getName], [expr {$best_distance / $dbu}] um away"
  incr sram_index
}
detailed_placement

source $::env(FLOW_DIR)/clock_sinks.tcl
move_far_clock_sinks $clock_sink_distance

# The specification holds clock pins to 60 ps of slew at the typical corner. The tree, with
# the SRAMs on it, is held to that at the slow corner, which leaves room for the routed wires.
set_max_transition -clock_path $clock_slew [get_clocks clk]
estimate_parasitics -placement
repair_clock_nets

# propagated clocks from here on, and port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt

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
