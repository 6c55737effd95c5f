source $::env(FLOW_DIR)/platform.tcl
source $::env(LEVEL_CFG)

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# the libraries' timing groups on output pins are harmless
suppress_message STA 1212
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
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
