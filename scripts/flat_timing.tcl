fconfigure stdout -buffering line
source flow/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set propagated [expr {![info exists ::env(IDEAL_CLOCKS)] || !$::env(IDEAL_CLOCKS)}]
set skew_bound [expr {[info exists ::env(SKEW_BOUND)] ? $::env(SKEW_BOUND) : 50.0}]
set queues {u_queue0 u_queue1 u_queue2 u_queue3}
set failures 0
file mkdir $reports

proc fail {what} {
  incr ::failures
  puts "FAIL $::mode $::corner: $what"
}

proc finish {} {
  puts "flat_timing $::mode $::corner: $::failures failed"
  exit [expr {$::failures > 0}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# clock arrival at a pin, midway between early and late, whichever edge it is clocked on
proc latency {pin} {
  set values {}
  foreach side {min max} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    set early [expr {min($rise, $fall)}]
    if {$early > 1e10 || $early < -1e10} {
      return ""
    }
    lappend values $early
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# level of a sink: the partition copy it lies in, or the top
proc level_of {name} {
  if {[regexp {^(u_queue[0-3]|u_flow)/} $name -> instance]} {
    return $instance
  }
  return huila_tm
}

# worst of a pin property over both edges, or empty where nothing is timed
proc worst {pin property side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_${edge}]
    if {$value > -1e10 && $value < 1e10} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Leaf pins on either side of a partition pin. The outside time of an input is taken up to
# the first load inside, and that of an output from the driver inside, which the partition's
# port buffers place at the pin, so both include a few picoseconds of inside wire.
proc boundary_pins {hierarchical instance} {
  set inside {}
  set outside {}
  set net [$hierarchical net]
  if {$net eq "NULL"} {
    return [list $inside $outside]
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} continue
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend inside $pin
    } else {
      lappend outside $pin
    }
  }
  $pins finish
  return [list $inside $outside]
}

proc pins_counted {count} {
  return [expr {$count == 1 ? "1 pin" : "$count pins"}]
}

proc pin_direction {pin} {
  return [get_property $pin direction]
}

foreach name {TOP_NETLIST QUEUE_NETLIST FLOW_NETLIST TOP_SPEF QUEUE_SPEF FLOW_SPEF BOUNDARY_SPEF BUDGETS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no $name ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
  }
}
if {$failures} {
  finish
}

# every level's netlist, linked flat
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(QUEUE_NETLIST)
read_verilog $::env(FLOW_NETLIST)
link_design huila_tm

# Every level's parasitics, the queue partition's once for each copy, and then the nets
# that cross a partition pin once more, whole, from boundary_spef.tcl, which replace the
# halves that each level's file holds.
proc read_parasitics {levels} {
  if {$levels} {
    foreach queue $::queues {
      read_spef -path $queue $::env(QUEUE_SPEF)
    }
    read_spef -path u_flow $::env(FLOW_SPEF)
  }
  read_spef $::env(TOP_SPEF)
  read_spef $::env(BOUNDARY_SPEF)
}
read_parasitics 1

# A clock net with more loads than the constraints' fanout limit of 32 (33 pins with the
# port) is no tree. Timing it propagated runs for over half an hour, so the check stops here.
set clock_net [get_nets clk]
set pins [$clock_net connected_pin_iterator]
set clock_fanout 0
while {[$pins has_next]} {
  if {![[$pins next] is_hierarchical]} {
    incr clock_fanout
  }
}
$pins finish
if {$propagated && $clock_fanout > 33} {
  fail "clk reaches $clock_fanout pins on one net, so no clock tree is built"
  finish
}

set ::clock_tree_built $propagated
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/huila_tm.sdc
# the constraints set port loads after the top's parasitics were read, so read them again
read_parasitics 0

# The failing cases edit the design at run time. A detour makes the net into a partition pin
# longer by a given time, on the way from its driver outside to each load inside.
proc detour {hierarchical instance extra} {
  lassign [boundary_pins [lindex [get_pins $hierarchical] 0] $instance] inside outside
  set drivers [lmap pin $outside {expr {[pin_direction $pin] eq "output" ? $pin : [continue]}}]
  if {[llength $drivers] != 1 || ![llength $inside]} {
    error "no single driver outside $hierarchical"
  }
  set driver [lindex $drivers 0]
  foreach load $inside {
    set delay [expr {[worst $load arrival_max max] - [worst $driver arrival_max max] + $extra}]
    set_assigned_delay -net -from $driver -to $load $delay
    puts [format "case: %s to %s takes %.1f ps" [get_full_name $driver] [get_full_name $load] $delay]
  }
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# Parasitics on every net that has a load. A driver without any, or with some loads left
# out, means a level's file is missing or did not join at the boundary.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
    $annotation -> unannotated listed partial]} {
  fail "no parasitic annotation report"
} else {
  set missing {}
  foreach name [regexp -all -inline {\S+} $listed] {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [[lindex $driver 0] net]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {$net ne "NULL" && $net ne ""} {
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_hierarchical] && [get_full_name $pin] ne $name} {
          incr loads
        }
      }
      $pins finish
    }
    if {$loads} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
  }
  if {$partial} {
    fail "$partial nets with parasitics on only some of their pins"
  }
  if {[llength $missing] || $partial} {
    set channel [open $reports/unannotated_${mode}_$corner.txt w]
    puts $channel $annotation
    close $channel
  }
}

# worst setup and hold slack
set summary [open $reports/flat_${mode}_$corner.txt w]
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e10 || $worst < -1e10} {
    fail "no $name path timed"
    continue
  }
  set worst [ps $worst]
  set total [ps [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  set line [format "%s slack %.1f ps, total %.1f ps, %d failing endpoints" $name $worst $total $count]
  puts $summary $line
  if {$worst < 0} {
    fail $line
  } else {
    puts "$mode $corner: $line"
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 1 > $reports/paths_${name}_${mode}_$corner.txt
}

# clock sinks of the core clock: registers and the register files' clock pins
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
  foreach pin [get_pins -of_objects $macro -filter "name =~ *clk"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
set latencies {}
set untimed 0
dict for {name pin} $sinks {
  set value [latency $pin]
  if {$value eq ""} {
    incr untimed
    continue
  }
  set level [level_of $name]
  set macro [string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]
  dict lappend latencies $level [list $value $macro $name]
}
if {$untimed} {
  fail "$untimed clock pins of clk have no clock arrival"
}

# Mean arrival at each copy's registers, the reference of its port budgets. Ideal clocks
# launch and capture at the edge itself, although the clock pins show the port's drive.
set means {}
foreach queue $queues {
  if {!$propagated} {
    dict set means $queue 0.0
    continue
  }
  if {![dict exists $latencies $queue]} {
    fail "no clock sink in $queue"
    dict set means $queue 0.0
    continue
  }
  set values [lmap entry [dict get $latencies $queue] {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}]
  dict set means $queue [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# queue boundary paths against the partition's port budgets
set channel [open $::env(BUDGETS)]
set budgets {}
foreach line [split [read $channel] \n] {
  if {[llength $line] == 4 && [lindex $line 0] eq "clock"} {
    lassign $line - period setup_uncertainty hold_uncertainty
  } elseif {[llength $line] == 4} {
    lassign $line direction port maximum minimum
    dict set budgets $port [list $direction $maximum $minimum]
  }
}
close $channel
if {![info exists period] || ![dict size $budgets]} {
  fail "no budgets in $::env(BUDGETS)"
  finish
}

puts $summary ""
puts $summary [format "%-9s %8s %10s %10s %10s %10s" copy mean "in max" "in min" "out max" "out min"]
set pin_table [open $reports/boundary_${mode}_$corner.txt w]
puts $pin_table [format "%-26s %8s %8s %8s %8s" pin late budget early minimum]
set violations {}
foreach queue $queues {
  set mean [dict get $means $queue]
  set worst_use [dict create in_max -1e9 in_min 1e9 out_max -1e9 out_min 1e9]
  set constants 0
  dict for {port entry} $budgets {
    lassign $entry direction maximum minimum
    set hierarchical [get_pins -quiet $queue/$port]
    if {![llength $hierarchical]} {
      fail "no pin $queue/$port"
      continue
    }
    lassign [boundary_pins $hierarchical $queue] inside outside
    set values [lsort -unique [lmap pin $inside {sta::pin_sim_logic_value $pin}]]
    if {[llength $values] == 1 && $values in {0 1}} {
      incr constants
      continue
    }
    if {$direction eq "input"} {
      set loads [lmap pin $inside {expr {[pin_direction $pin] eq "input" ? $pin : [continue]}}]
      set drivers [lmap pin $outside {expr {[pin_direction $pin] ne "input" ? $pin : [continue]}}]
      set late {}
      foreach pin $loads {
        set value [worst $pin arrival_max max]
        if {$value ne ""} {
          lappend late $value
        }
      }
      set early {}
      foreach pin $drivers {
        set value [worst $pin arrival_min min]
        if {$value ne ""} {
          lappend early $value
        }
      }
      if {![llength $late] || ![llength $early]} {
        fail "no timed path into $queue/$port"
        continue
      }
      set uses [list in_max [expr {[tcl::mathfunc::min {*}$late] - $mean}] in_min [expr {[tcl::mathfunc::min {*}$early] - $mean}]]
    } else {
      set drivers [lmap pin $inside {expr {[pin_direction $pin] ne "input" ? $pin : [continue]}}]
      set loads [lmap pin $outside {expr {[pin_direction $pin] eq "input" ? $pin : [continue]}}]
      set setup_required {}
      foreach pin $drivers {
        set arrival [worst $pin arrival_max max]
        set slack [worst $pin slack_max min]
        if {$arrival ne "" && $slack ne ""} {
          lappend setup_required [expr {$arrival + $slack}]
        }
      }
      set hold_required {}
      foreach pin $loads {
        set arrival [worst $pin arrival_min min]
        set slack [worst $pin slack_min min]
        if {$arrival ne "" && $slack ne ""} {
          lappend hold_required [expr {$arrival - $slack}]
        }
      }
      if {![llength $setup_required] || ![llength $hold_required]} {
        fail "no timed path out of $queue/$port"
        continue
      }
      set required [tcl::mathfunc::min {*}$setup_required]
      set hold [tcl::mathfunc::max {*}$hold_required]
      set uses [list out_max [expr {$period + $mean - $setup_uncertainty - $required}] \
        out_min [expr {$mean + $hold_uncertainty - $hold}]]
    }

    puts $pin_table [format "%-26s %8.1f %8.1f %8.1f %8.1f" $queue/$port [lindex $uses 1] $maximum [lindex $uses 3] $minimum]

    # late outside time within the budget, early outside time no less than its minimum
    regsub {\[\d+\]$} $port {} bus
    foreach {key use} $uses {
      set late [string match *_max $key]
      if {$late} {
        dict set worst_use $key [expr {max([dict get $worst_use $key], $use)}]
        set over [expr {$use > $maximum}]
      } else {
        dict set worst_use $key [expr {min([dict get $worst_use $key], $use)}]
        set over [expr {$use < $minimum}]
      }
      if {!$over} continue
      set group [list $queue/$bus $late]
      if {[dict exists $violations $group]} {
        lassign [dict get $violations $group] count worst_seen limit
        set worst_seen [expr {$late ? max($worst_seen, $use) : min($worst_seen, $use)}]
        dict set violations $group [list [incr count] $worst_seen $limit]
      } else {
        dict set violations $group [list 1 $use [expr {$late ? $maximum : $minimum}]]
      }
    }
  }
  set row [format "%-9s %8.1f" $queue $mean]
  foreach key {in_max in_min out_max out_min} {
    append row [format " %10.1f" [dict get $worst_use $key]]
  }
  puts $summary $row
  puts "$mode $corner: $row ($constants constant pins)"
}
close $pin_table

# violations grouped by copy and bus
dict for {group entry} $violations {
  lassign $group bus late
  lassign $entry count worst_seen limit
  if {$late} {
    fail [format "%s takes %.1f ps outside (%.1f%% of the period) against %.1f ps, %s" \
      $bus $worst_seen [expr {100.0 * $worst_seen / $period}] $limit [pins_counted $count]]
  } else {
    fail [format "%s takes %.1f ps outside for hold against at least %.1f ps, %s" \
      $bus $worst_seen $limit [pins_counted $count]]
  }
}
if {![dict size $violations]} {
  puts "$mode $corner: every queue boundary pin within its budget"
}

# insertion delay of each level and spread over the whole block
if {!$propagated} {
  fail "clocks are ideal, so skew and insertion delay are not measured"
  close $summary
  finish
}
puts $summary ""
puts $summary [format "%-9s %6s %8s %8s %8s" level sinks min mean max]
set all {}
foreach level [concat huila_tm $queues u_flow] {
  if {![dict exists $latencies $level]} {
    fail "no clock sink in $level"
    continue
  }
  set values [lmap entry [dict get $latencies $level] {lindex $entry 0}]
  set all [concat $all $values]
  set row [format "%-9s %6d %8.1f %8.1f %8.1f" $level [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  puts $summary $row
  puts "$mode $corner: insertion $row"
}
if {[llength $all]} {
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set line [format "clock skew %.1f ps over %d sinks, bound %.1f ps" $spread [llength $all] $skew_bound]
  puts $summary $line
  if {$spread > $skew_bound} {
    fail $line
  } else {
    puts "$mode $corner: $line"
  }
}
close $summary
finish
