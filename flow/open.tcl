source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(LEVEL_CFG)

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# the libraries' timing groups on output pins are harmless
suppress_message STA 1212
# The fast RVT library gives some XOR and XNOR cells other arc types than the slow one. The
# warning comes once for every arc, whenever both corners are read.
suppress_message STA 1111

# The slow corner alone until the tree is built. From then on a stage sets corners to
# SS and FF before it opens the database, so that hold is repaired at the fast corner.
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [cell_libs $corners] $macro_libs] {
    read_liberty $lib
  }
}

# functional mode with the test controls left free, so that shift paths are timed and repaired too
# Port budgets count from the register whose clock arrives nearest the mean, chosen once,
# when the SDC is read. Sign-off chooses it on extracted wires in a session of one corner, so
# after the tree the flow annotates the wires first (the SPEF files in budget_spef, or an
# estimate from placement), and with several corners open ranks the registers at SS alone.
proc annotate_for_budgets {} {
  if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    return
  }
  source $::platform/setRC.tcl
  if {[info exists ::budget_spef]} {
    if {[llength $::corners] > 1} {
      foreach corner $::corners {
        read_spef -corner $corner $::budget_spef
      }
    } else {
      read_spef $::budget_spef
    }
  } else {
    estimate_parasitics -placement
  }
}

proc flow_budget_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] < 2 || ![dict exists $means SS]} {
    return [at_mean_arrival $clock]
  }
  set mean [dict get $means SS]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name SS]} {
      continue
    }
    lappend ranked [list [expr {abs([dict get $rising $name SS] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flow_budget_reference: $name reaches no register upright"
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $name -reference_pin $pin]
}

proc read_flow_constraints {} {
  global level
  set ::env(SIGNOFF_MODE) func
  annotate_for_budgets
  read_sdc $::env(CONSTRAINTS_DIR)/$level.sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
  # test_mode is static in every mode, so it is timed from the clock edge here,
  # which keeps hold repair on the logic it selects without letting the port
  # budget drive setup repair of the test bypass
  set_input_delay 0 -clock clk [get_ports test_mode]
  source $::platform/setRC.tcl
  set_dont_use [get_lib_cells $::dont_use]
}

source $::env(FLOW_DIR)/report.tcl
