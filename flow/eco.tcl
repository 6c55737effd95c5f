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

# Markers at a macro: the router has been seen to keep a wire inside a macro's obstruction,
# over a supply bar at the pin edge, through the ECO's reroute (run 7: one short on M4). The
# marker's box is blocked on its layer, the nets that it names lose their wires, and the
# router connects them again, for at most two rounds.
proc macro_markers {report} {
  set block [ord::get_db_block]
  set markers {}
  set channel [open $report]
  set nets {}
  set macro 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      set nets {}
      set macro 0
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split $sources " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          set inst [$block findInst $name]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set macro 1
          }
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $line -> x1 y1 x2 y2 layer]} {
      if {$macro && [llength $nets]} {
        lappend markers [list $layer [list $x1 $y1 $x2 $y2] $nets]
      }
    }
  }
  close $channel
  return $markers
}

set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
for {set round 1} {$round <= 2} {incr round} {
  set markers [macro_markers $reports/eco_drc.rpt]
  if {![llength $markers]} {
    break
  }
  global_route -start_incremental
  foreach marker $markers {
    lassign $marker layer box nets
    set corners [lmap value $box {expr {round($value * $dbu)}}]
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$corners
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: round $round blocks $layer at $box and reroutes $nets"
  }
  global_route -end_incremental
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

check_placement -verbose
global_connect

write_db $out/eco.odb
