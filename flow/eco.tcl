set corners {SS FF}
source $::env(FLOW_DIR)/open.tcl

# The stage serves a partition and the top. The top reads its partitions' views at each
# corner and its own constraints, and routes signals up to M7.
if {[info exists partition_masters]} {
  source $::env(FLOW_DIR)/top/constraints.tcl
  read_partition_corners
  set eco_signal_layers M2-M7
  set eco_clock_layers M4-M7
  # Up to 1,000 changed nets are rerouted among the kept wires: the top's first repair in
  # run 14 changed 883 of its 7,500 nets (138 slew fixes, and hold), and its detailed route
  # of every net had taken 1 h 35 min.
  set eco_reroute_limit 1000
  # Sign-off read one hold endpoint of run 19's top at -0.3 ps (FF, an hl1_* input into a
  # head-length register), after a repair to 5 ps and a final report whose worst hold was
  # +9.5 ps, and flat timing read the same inputs at -8.1 ps: the top repairs hold to 15 ps.
  set eco_hold_margin 15
  proc eco_constraints {} { read_top_constraints }
} else {
  set eco_signal_layers M2-M5
  set eco_clock_layers M4-M5
  proc eco_constraints {} { read_flow_constraints }
}

# Pin session: prints the signal net on one pin of PIN_ODB, for PIN_INST (the instance name
# as the router prints it) and PIN_NAME. The stage asks it when the router stops on a pin
# without access point.
if {[info exists ::env(PIN_ODB)]} {
  read_db $::env(PIN_ODB)
  set block [ord::get_db_block]
  set inst [$block findInst $::env(PIN_INST)]
  if {$inst eq "NULL"} {
    # the router prints escaped names; the database holds them without the backslashes
    set inst [$block findInst [string map {\\ ""} $::env(PIN_INST)]]
  }
  if {$inst eq "NULL"} {
    puts "eco_pin_net: no instance $::env(PIN_INST)"
    exit 1
  }
  set iterm [$inst findITerm $::env(PIN_NAME)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "eco_pin_net: no net on $::env(PIN_INST)/$::env(PIN_NAME)"
    exit 1
  }
  puts "eco_pin_net: [[$iterm getNet] getName]"
  exit
}

# Routing session of the ECO: reads ECO_IN, blocks the boxes listed in ECO_BLOCKS (layer and
# box in um, one a line), destroys the wires of the nets listed in ECO_NETS (or of every net
# but the supplies, for "*"), routes in detail and writes ECO_OUT.
if {[info exists ::env(ECO_IN)] && ![info exists ::env(ECO_REPAIR)]} {
  read_db $::env(ECO_IN)
  set_routing_layers -signal $eco_signal_layers -clock $eco_clock_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set session_blocks {}
  # No V4 cut and no M5 over an SRAM macro's free M4 strips, beyond its pins. Its LEF leaves
  # M4 open for 0.1 um inside the west and east edges, where the pins sit (0.024 um deep), and
  # the router has taken nets that pass the macro's corner down M5 on the track 36 nm inside
  # the edge and onto M4 there, and left them as M4 spacing markers against the obstruction
  # through every pass and round (run 19's flow partition: 2 markers). With the cut alone
  # blocked it kept both, over the blockage. Pins are reached on M4 from outside the edge.
  set pin_depth [expr {round(0.024 * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $macro_masters} {
      continue
    }
    set obstruction {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set obstruction $box
      }
    }
    if {$obstruction eq ""} {
      error "eco: no M4 obstruction in [$master getName]"
    }
    set west [$obstruction xMin]
    set east [expr {[$master getWidth] - [$obstruction xMax]}]
    if {[$inst getOrient] in {MY R180}} {
      lassign [list $east $west] west east
    }
    set bbox [$inst getBBox]
    foreach layer {V4 M5} {
      set layer [$tech findLayer $layer]
      lappend session_blocks \
        [odb::dbObstruction_create $block $layer [expr {[$bbox xMin] + $pin_depth}] [$bbox yMin] \
          [expr {[$bbox xMin] + $west}] [$bbox yMax]] \
        [odb::dbObstruction_create $block $layer [expr {[$bbox xMax] - $east}] [$bbox yMin] \
          [expr {[$bbox xMax] - $pin_depth}] [$bbox yMax]]
    }
  }
  if {$::env(ECO_BLOCKS) ne ""} {
    set channel [open $::env(ECO_BLOCKS)]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line layer x1 y1 x2 y2
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      lappend session_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
    }
    close $channel
  }
  set channel [open $::env(ECO_NETS)]
  set names [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] ""]
  close $channel
  if {$names eq "*"} {
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  } else {
    set nets [lmap name $names {$block findNet $name}]
  }
  set destroyed 0
  foreach net $nets {
    if {$net eq "NULL"} {
      error "eco: a net to reroute is not in $::env(ECO_IN)"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
  detailed_route \
    -output_drc $::env(ECO_DRC) \
    -droute_end_iter $::env(ECO_PASSES) \
    -verbose 1
  check_placement -verbose
  global_connect
  # the blockages serve this routing only, and the database goes on without them
  foreach obstruction $session_blocks {
    odb::dbObstruction_destroy $obstruction
  }
  write_db $::env(ECO_OUT)
  exit
}


# Repair session: reads ECO_IN with parasitics extracted from its wires, repairs slew,
# setup and hold, and writes ECO_OUT with the names of the nets to reroute in ECO_NETS.
if {[info exists ::env(ECO_REPAIR)]} {
  read_db $::env(ECO_IN)

  # extraction runs in a session of its own, since it drops the router's patches from the
  # database that it reads
  set spef [file rootname $::env(ECO_OUT)].spef
  exec env EXTRACT_ODB=$::env(ECO_IN) EXTRACT_SPEF=$spef \
    openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  set ::clock_tree_built 1
  set budget_spef $spef
  eco_constraints
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  timing_report $reports/eco_$::env(ECO_REPAIR)_before_timing.txt

  # A pass repairs only a routed result within 50 ps of met, and otherwise changes nothing, so
  # that the stage ends with the result as routed. The later passes are there for the wire
  # buffers of the pass before, which took run 19's flow partition from -43.4 ps to met. A
  # repair further off changes more than its routing can take back: on run 29's flow
  # partition, at -180.6 ps, it changed 2,110 nets, and routing every net again along the
  # kept guides took over two hours and stood at 793 markers against the detailed route's 6.
  set block [ord::get_db_block]
  set channel [open $out/eco_macros.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $channel [$inst getName]
    }
  }
  close $channel
  set routed_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$routed_slack < -50.0} {
    puts [format "eco: routed setup slack %.1f ps, more than 50 ps from met, so no repair" $routed_slack]
    write_db $::env(ECO_OUT)
    set channel [open $::env(ECO_NETS) w]
    close $channel
    exit
  }

  # cells as routed, to find what the repair adds, resizes or moves
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # Partition clock pins balanced again on the extracted wires
  # The tree stage balances them on estimated wires. Routed, the top's own flops came out
  # 29 ps later on average and the partitions 16 to 53 ps before them (run 16), so flat timing
  # missed hold on the top's port paths. A partition that is still more than 10 ps early gets
  # delay buffers ahead of its clock driver. Their short nets stay without parasitics until
  # they are routed, since an estimate would replace the extracted ones of every net.
  if {[info exists partition_masters]} {
    set delay_cell [lindex $clock_buffers 0]
    set flops [flop_clock_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set instance [$inst getName]
      set added 0
      set offset [partition_clock_offset $instance $mean]
      puts [format "eco: %s clock offset %.1f ps as routed" $instance $offset]
      # A buffer that would leave the partition further after the flops than it now is
      # before them is not added: run 20's flow partition went from -40.1 to +10.3 ps with
      # two, and flat timing then found its registers 16 ps after the top's.
      set step 0
      while {$offset < -10 && $added < 6 && $offset + $step < -$offset} {
        insert_buffer \
          -buffer_cell $delay_cell \
          -load_pins [get_pins clock_$instance/A] \
          -buffer_name eco_clock_delay_$instance \
          -net_name eco_clock_delay_${instance}_net
        incr added
        set previous $offset
        set offset [partition_clock_offset $instance $mean]
        set step [expr {$offset - $previous}]
      }
      puts [format "eco: %s clock offset %.1f ps after %d delay buffers" $instance $offset $added]
    }
  }

  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin

  # Nets that repair_design leaves over the slew limit get a buffer halfway to their loads.
  # On extracted parasitics it inserts none itself, and run 13's queue partition kept an
  # AOI21x1, the largest of its kind, 30 um from its flop at 288 ps.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set slew_nets {}
  foreach line [split $violators "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pins [get_pins -quiet $name]
      if {[llength $pins]} {
        dict set slew_nets [get_full_name [get_nets -of_objects $pins]] 1
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name [dict keys $slew_nets] {
    set driver {}
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach iterm [[sta::sta_to_db_net [get_nets $name]] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0} {
      continue
    }
    set x [expr {([lindex $driver 0] + $load_x / $loads) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $load_y / $loads) / 2.0 / $dbu}]
    puts "eco: buffer on $name at $x $y"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_[lindex $flavours 0] -net $name -location [list $x $y] \
      -buffer_name eco_slew_$::env(ECO_REPAIR)_$index -net_name eco_slew_net_$::env(ECO_REPAIR)_$index
    incr index
  }

  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

  # Endpoints that the hold repair leaves (RSZ-0064) get a delay cell at the pin, one a round,
  # where the setup slack at the pin allows it. Run 18's queue partition kept three scan_in
  # pins at -18.9 ps through both passes, with 70 ps of setup slack on the same pins.
  set delay_index 0
  for {set round 1} {$round <= 3} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    set late_pins {}
    foreach name $names {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] > 30} {
        lappend late_pins $pin
      }
    }
    if {![llength $late_pins]} {
      break
    }
    foreach pin $late_pins {
      puts "eco: delay cell at [get_full_name $pin], round $round"
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_[lindex $flavours 1] -load_pins $pin \
        -buffer_name eco_hold_$::env(ECO_REPAIR)_$delay_index -net_name eco_hold_net_$::env(ECO_REPAIR)_$delay_index
      incr delay_index
    }
  }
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
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: $changed cells added, resized or moved, [dict size $touched] nets to reroute"
  global_route -end_incremental
  check_placement -verbose
  global_connect

  # the repaired database keeps the routed wires and the global router's guides
  write_db $::env(ECO_OUT)
  set channel [open $::env(ECO_NETS) w]
  puts -nonewline $channel [join [dict keys $touched] "\n"]
  close $channel
  exit
}

# The stage runs each repair and each routing in a session of its own, so that a session
# that stops leaves the databases before it as they were.
proc eco_session {log variables} {
  set failed [catch {
    exec env {*}$variables openroad -no_init -exit $::env(FLOW_DIR)/eco.tcl > $log 2>@ stderr
  }]
  if {!$failed} {
    return ""
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^.*(ERROR|Error).*$} $text line]} {
    set line "no error line in $log"
  }
  return $line
}

proc eco_repair {step in} {
  global out
  file delete -force $out/eco_$step.odb
  set error [eco_session $::env(LEVEL_DIR)/logs/eco_$step.log [list \
    ECO_REPAIR=$step ECO_IN=$in ECO_OUT=$out/eco_$step.odb ECO_NETS=$out/eco_${step}_nets.txt]]
  if {$error ne "" || ![file exists $out/eco_$step.odb]} {
    error "eco: repair $step stopped: $error"
  }
  set channel [open $out/eco_${step}_nets.txt]
  set nets [split [string trim [read $channel]] "\n"]
  close $channel
  return [llength [lsearch -all -inline -not $nets ""]]
}

# one routing session; returns the first error line of its log, or nothing when it ended
proc eco_route {step in nets blocks passes} {
  global out reports
  file delete -force $out/eco_$step.odb
  set error [eco_session $::env(LEVEL_DIR)/logs/eco_$step.log [list \
    ECO_IN=$in ECO_OUT=$out/eco_$step.odb ECO_NETS=$nets ECO_BLOCKS=$blocks \
    ECO_PASSES=$passes ECO_DRC=$reports/eco_${step}_drc.rpt]]
  if {$error eq "" && ![file exists $out/eco_$step.odb]} {
    set error "no database from routing step $step"
  }
  return $error
}

proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# The net on the pin that a DRT-1231 line names ("Pin INSTANCE/PIN does not have access
# point", or "No access point for INSTANCE/PIN (MASTER)"), read from the repaired database,
# or nothing when the line is another error or names no net.
proc access_point_net {odb error} {
  if {![regexp {Pin (.+)/([^/ ]+) does not have access point} $error -> inst_name pin_name]
    && ![regexp {No access point for (.+)/([^/ ]+) \(} $error -> inst_name pin_name]} {
    return ""
  }
  if {[catch {exec env PIN_ODB=$odb PIN_INST=$inst_name PIN_NAME=$pin_name \
    openroad -no_init -exit $::env(FLOW_DIR)/eco.tcl 2>@ stderr} result]} {
    puts "eco: no net found on $inst_name/$pin_name: $result"
    return ""
  }
  if {![regexp -line {^eco_pin_net: (\S+)$} $result -> name]} {
    return ""
  }
  return $name
}

# Only the changed cells' nets lose their wires, where the change is small. The router then
# routes around the kept wires, and has been seen to stop with DRT-1231 (a pin without access
# point) on a net that it did not touch (run 9: 1,362 nets to reroute, 13,720 markers at the
# first pass, stopped at the third). Past eco_reroute_limit nets (500 unless the level's
# configuration sets it), or when that session stops, every wire is
# destroyed and the design is routed again along the kept guides. The first 16 passes took
# run 9's route from 20,533 markers to 12; later passes moved no further, so the markers left
# go to the rounds below.
proc eco_reroute {pass repaired nets count} {
  global out route_passes eco_reroute_limit
  set error ""
  set step changed$pass
  if {$count <= $eco_reroute_limit} {
    set error [eco_route $step $repaired $nets "" $route_passes]
    # A pin without access point (DRT-1231) stops the session on a net that it did not
    # touch. That net loses its wires too, and the changed nets are routed once more, up to
    # three times, before every wire goes (run 15's flow partition: the scan-enable pin of a
    # flop next to a schedule macro in its second pass).
    set retry 0
    while {$error ne "" && $retry < 3 && [set extra [access_point_net $repaired $error]] ne ""} {
      incr retry
      puts "eco: routing of the changed nets stopped on a pin without access point; $extra rerouted too"
      set channel [open $nets a]
      puts $channel "\n$extra"
      close $channel
      set step changed${pass}_$retry
      set error [eco_route $step $repaired $nets "" $route_passes]
    }
    if {$error ne ""} {
      puts "eco: routing of the changed nets stopped: $error"
    }
  }
  if {$count > $eco_reroute_limit || $error ne ""} {
    set channel [open $out/eco_all$pass.txt w]
    puts $channel "*"
    close $channel
    set step all$pass
    set error [eco_route $step $repaired $out/eco_all$pass.txt "" $route_passes]
    if {$error ne ""} {
      error "eco: routing of every net stopped: $error"
    }
  }
  puts "eco: pass $pass routed by step $step"
  return $step
}

# Up to five passes of repair and routing, until a pass changes nothing. The first starts
# from the detailed route, whose extracted timing the repair sees, but the nets that it
# changes have no parasitics until they are routed again: run 12's flow partition was
# repaired to -7.2 ps and routed to -43.2 ps. Each later pass repairs the routed result once
# more, with every wire extracted, and stands only if its routing leaves no more markers than
# the pass before. The later passes are there for the wire buffers that a pass inserts, whose
# nets have no parasitics until routed: run 19's flow partition was repaired to +11.0 ps in
# its second pass and routed to -43.4 ps; a third pass on that database routed to -16.0 ps,
# and a fourth repaired that to +10.7 ps with one cell swapped to a faster flavour and two
# slew buffers.
set route_passes 16
if {![info exists eco_reroute_limit]} {
  set eco_reroute_limit 500
}
set routed_odb $out/route.odb
set drc $reports/route_drc.rpt
for {set pass 1} {$pass <= 5} {incr pass} {
  set count [eco_repair repair$pass $routed_odb]
  puts "eco: pass $pass changed $count nets"
  if {$count == 0} {
    break
  }
  set step [eco_reroute $pass $out/eco_repair$pass.odb $out/eco_repair${pass}_nets.txt $count]
  if {$pass > 1 && [marker_count $reports/eco_${step}_drc.rpt] > [marker_count $drc]} {
    puts "eco: pass $pass left [marker_count $reports/eco_${step}_drc.rpt] markers of [marker_count $drc], its result dropped"
    break
  }
  set routed_odb $out/eco_$step.odb
  set drc $reports/eco_${step}_drc.rpt
}

# Markers at a macro: the router has been seen to keep a wire inside a macro's obstruction,
# over a supply bar at the pin edge, through the ECO's reroute (run 7: one short on M4). The
# marker's box is blocked on its layer, the nets that it names lose their wires, and the
# router connects them again, for at most two rounds. A round whose router stops, or which
# leaves no fewer markers than it started from, is dropped, and the routed database before
# it stands (run 12's flow partition went from 22 markers to 27 in its first round).
proc macro_markers {report} {
  global macro_masters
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
          if {[dict exists $macro_masters $name]} {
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

set macro_masters {}
set channel [open $out/eco_macros.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set macro_masters $name 1
}
close $channel
for {set round 1} {$round <= 2} {incr round} {
  set markers [macro_markers $drc]
  if {![llength $markers]} {
    break
  }
  set blocks [open $out/eco_round${round}_blocks.txt w]
  set names {}
  foreach marker $markers {
    lassign $marker layer box nets
    puts $blocks [concat $layer $box]
    lappend names {*}$nets
    puts "eco: round $round blocks $layer at $box and reroutes $nets"
  }
  close $blocks
  set channel [open $out/eco_round${round}_nets.txt w]
  puts $channel [join [lsort -unique $names] "\n"]
  close $channel
  set round_error [eco_route round$round $routed_odb $out/eco_round${round}_nets.txt \
    $out/eco_round${round}_blocks.txt $route_passes]
  if {$round_error ne ""} {
    puts "eco: round $round stopped, its result dropped: $round_error"
    break
  }
  set before [marker_count $drc]
  set after [marker_count $reports/eco_round${round}_drc.rpt]
  if {$after >= $before} {
    puts "eco: round $round left $after markers of $before, its result dropped"
    break
  }
  puts "eco: round $round left $after markers of $before"
  set routed_odb $out/eco_round$round.odb
  set drc $reports/eco_round${round}_drc.rpt
}

file copy -force $drc $reports/eco_drc.rpt
file copy -force $routed_odb $out/eco.odb
# the copy keeps the date of its source, which make would take as older than the stage's hash
file mtime $out/eco.odb [clock seconds]
puts "eco: [file tail $routed_odb] is the routed database"
