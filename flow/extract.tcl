source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
