yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/platform.tcl

set libs [cell_libs SS]
set lib_args {}
foreach lib [concat $libs $macro_libs] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
read_slang --top $level --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $level

# generic gates, flattened
synth -flatten -top $level -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep their register names, so equivalence matches them by name
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty [lindex $libs 0] {*}$dont_use_args
opt

# logic
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[lindex $flavours 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_[lindex $flavours 0] A Y
check -assert -mapped

tee -o $out/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
