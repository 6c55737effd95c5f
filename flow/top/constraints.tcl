# Functional constraints with scan_en left free, so that shift paths through the scan muxes
# are timed and repaired too. test_mode stays held at 0, because at the top it hands the
# reset of every register to the reset pins, a path that exists only while shifting and
# that the shift mode times at its own period.
proc read_top_constraints {} {
  global level
  set ::env(SIGNOFF_MODE) func
  annotate_for_budgets
  read_sdc $::env(CONSTRAINTS_DIR)/$level.sdc
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
  set_dont_use [get_lib_cells $::dont_use]
  hold_partition_budgets
}

# The top's side of each pin of the partitions in budget_masters is held to the partition's
# budget, as flat timing holds it. An output then leaves the partition as late as its budget
# allows, and an input must arrive within its budget of the partition's mean clock arrival.
# Against the views alone, which carry the partition's own times, run 28's top left
# u_queue0/flush 97 ps over its 700 ps in flat timing. Only setup at SS is held so.
proc hold_partition_budgets {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::budget_masters} {
      continue
    }
    set name [$inst getName]
    set latency [partition_latency $master SS]
    set channel [open $::env(BLOCKS_DIR)/$master/${master}_budgets.txt]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set period [lindex [lsearch -inline $lines {clock *}] 1]
    set uncertainty [lindex [lsearch -inline $lines {uncertainty *}] 1]
    if {![string is double -strict $period] || ![string is double -strict $uncertainty]} {
      error "no clock in the budgets of $master"
    }
    set clock [get_pins $name/clk]
    set scene [expr {[llength $::corners] > 1 ? {-scene SS} : {}}]
    # pins without an arc from the clock in the view, such as test_mode, are left out
    suppress_message STA 2516
    set untimed {}
    foreach line $lines {
      lassign $line direction port budget
      if {$direction eq "output"} {
        set held [catch {set_assigned_delay -cell -max {*}$scene -from $clock -to [get_pins $name/$port] \
          [expr {$latency + $period - $uncertainty - $budget}]}]
      } elseif {$direction eq "input"} {
        set held [catch {set_assigned_check -setup {*}$scene -from $clock -to [get_pins $name/$port] \
          [expr {$period - $uncertainty - $budget - $latency}]}]
      } else {
        continue
      }
      if {$held} {
        lappend untimed $port
      }
    }
    unsuppress_message STA 2516
    if {[llength $untimed]} {
      puts "budgets of $name: no arc from clk to [join $untimed {, }]"
    }
  }
}

# With several corners open, every corner first gets the partitions' slow views with the rest
# of macro_libs. A view read later for one corner replaces the earlier one there, so each
# corner other than SS reads its own.
proc read_partition_corners {} {
  global corners partition_masters
  foreach corner $corners {
    if {$corner eq "SS"} {
      continue
    }
    foreach master $partition_masters {
      read_liberty -corner $corner $::env(BLOCKS_DIR)/$master/${master}_$corner.lib
    }
  }
}

# mean insertion delay at a partition's registers, as its view session measured it
proc partition_latency {master corner} {
  set channel [open $::env(BLOCKS_DIR)/$master/${master}_${corner}_clock.txt]
  set latency [string trim [read $channel]]
  close $channel
  if {![string is double -strict $latency]} {
    error "no mean insertion delay for $master at $corner"
  }
  return $latency
}

# Clock arrival in ps at a pin, midway between its early and late arrival as in sign-off's
# mean, at SS (with several corners open, the pin's early arrival is the fast corner's).
proc clock_pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  set corners [dict get $times clk]
  set corner [expr {[dict exists $corners SS] ? "SS" : [lindex [dict keys $corners] 0]}]
  return [expr {[dict get $corners $corner] * 1e12}]
}

# clock arrivals at the top's own flops of clk
proc flop_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::partition_masters} {
      lappend arrivals [clock_pin_arrival $pin]
    }
  }
  return [lsort -real $arrivals]
}

# clock arrival at a partition's pin plus its own insertion delay, less the flops' mean
proc partition_clock_offset {instance mean} {
  set master [get_property [get_cells $instance] ref_name]
  set arrival [clock_pin_arrival [get_pins $instance/clk]]
  return [expr {$arrival + [partition_latency $master SS] - $mean}]
}

proc partition_clock_report {file} {
  set flops [flop_clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set channel [open $file w]
  puts $channel [format "top flops  %5d  min %7.1f  mean %7.1f  max %7.1f ps" [llength $flops] [lindex $flops 0] $mean [lindex $flops end]]
  puts $channel [format "%-10s %-9s %8s %8s %8s" instance master pin inside offset]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    puts $channel [format "%-10s %-9s %8.1f %8.1f %8.1f" $name $master \
      [clock_pin_arrival [get_pins $name/clk]] [partition_latency $master SS] \
      [partition_clock_offset $name $mean]]
  }
  close $channel
}
