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
proc read_flow_constraints {} {
  global level
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(CONSTRAINTS_DIR)/$level.sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
  source $::platform/setRC.tcl
  set_dont_use [get_lib_cells $::dont_use]
}

source $::env(FLOW_DIR)/report.tcl
