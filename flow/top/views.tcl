source $::env(FLOW_DIR)/platform.tcl

set partition $::env(PARTITION)
set corner $::env(CORNER)
set blocks $::env(BLOCKS_DIR)
set_thread_count $::env(THREADS)

# one corner in the session, so each view keeps its own clock-to-output
read_db $::env(PARTITION_ODB)
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}

# The partition's functional constraints, less set_driving_cell, which write_timing_model
# would otherwise count into every arc.
set ::env(SIGNOFF_MODE) func
read_sdc $blocks/${partition}_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${partition}_$corner $blocks/${partition}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $blocks/$partition.lef
}
