# Functional constraints with scan_en left free, so that shift paths through the scan muxes
# are timed and repaired too. test_mode stays held at 0, because at the top it hands the
# reset of every register to the reset pins, a path that exists only while shifting and
# that the shift mode times at its own period.
proc read_top_constraints {} {
  global level
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(CONSTRAINTS_DIR)/$level.sdc
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
  set_dont_use [get_lib_cells $::dont_use]
}
