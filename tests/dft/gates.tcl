yosys -import

set ::env(FLOW_DIR) flow
source flow/platform.tcl

# cells with their functions, macros as black boxes
foreach lib [cell_libs SS] {
  read_liberty -ignore_miss_func $lib
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}

read_verilog $::env(NETLIST)
hierarchy -check -top $::env(TOP)
flatten
opt_clean

tee -o $::env(OUT_DIR)/netlist_stat.txt stat
write_json $::env(OUT_DIR)/netlist.json
