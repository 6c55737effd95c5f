source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

read_db $::env(ODB)
foreach lib [concat [cell_libs SS] $macro_libs $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_spef $::env(SPEF)

# the level's constraints in one mode, with the tree built, as sign-off reads them
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
