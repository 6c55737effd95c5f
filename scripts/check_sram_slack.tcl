set level $::env(LEVEL)
set margin 60.0
source flow/platform.tcl
read_db $::env(ODB)
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}

# Functional mode at the slow corner. A routed level is timed with its extracted parasitics
# and its tree, a placed one with wires estimated from placement and ideal clocks.
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL $level: no parasitics in $::env(SPEF)"
    exit 1
  }
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc constraints/$level.sdc
  # again after the port loads that the constraints set
  read_spef $::env(SPEF)
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      puts "FAIL $level: clock [get_name $clock] is not propagated"
      exit 1
    }
  }
  puts "$level: $routed_nets routed nets, parasitics from $::env(SPEF), propagated clocks"
} elseif {$routed_nets > 0} {
  puts "FAIL $level: $routed_nets routed nets and no parasitics given"
  exit 1
} else {
  read_sdc constraints/$level.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc worst_slack {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# worst setup slack into and out of each SRAM
set failures 0
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
foreach macro $macros {
  set name [get_full_name $macro]
  set into [worst_slack -to [get_pins $name/*_in*]]
  set out_of [worst_slack -through [get_pins $name/rdata_out*]]
  foreach {direction slack} [list into $into "out of" $out_of] {
    if {$slack eq ""} {
      puts "FAIL $level: no timed path $direction $name"
      incr failures
    } elseif {$slack < $margin} {
      puts [format "FAIL %s: %.1f ps %s %s" $level $slack $direction $name]
      incr failures
    } else {
      puts [format "%s: %.1f ps %s %s" $level $slack $direction $name]
    }
  }
}
if {[llength $macros] == 0} {
  puts "FAIL $level: no SRAM in $::env(ODB)"
  incr failures
}
puts "check_sram_slack $level: [expr {2 * [llength $macros] - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
