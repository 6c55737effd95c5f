yosys -import

set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7

# macros as black boxes
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty -lib $platform/lib/NLDM/$master.lib
}

read_slang --top $top --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $top

# Generic gates without abc, so that each and-or and multiplexer of the RTL keeps a gate of its own
# for a fault to sit on. Internal names stay, because the faults are found from register names.
synth -flatten -top $top -noabc
async2sync
dffunmap
opt_clean

tee -o $::env(OUT_DIR)/netlist_stat.txt stat
write_json $::env(OUT_DIR)/netlist.json
