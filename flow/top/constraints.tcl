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

# insertion delay inside a partition, from the clock tree path of its view's clock pin
proc partition_latency {master corner} {
  set channel [open $::env(BLOCKS_DIR)/$master/${master}_$corner.lib]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latency]} {
    error "no clock tree path on the clock pin of $master at $corner"
  }
  return $latency
}

# clock arrivals at the top's own flops of clk, at the slow corner
proc flop_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::partition_masters} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

# clock arrival at a partition's pin plus its own insertion delay, less the flops' mean
proc partition_clock_offset {instance mean} {
  set master [get_property [get_cells $instance] ref_name]
  set arrival [get_property [get_pins $instance/clk] arrival_max_rise]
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
      [get_property [get_pins $name/clk] arrival_max_rise] [partition_latency $master SS] \
      [partition_clock_offset $name $mean]]
  }
  close $channel
}
