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

# The flow partition's observe folds of the macro input pins are mapped as a module of their
# own. The mapper would otherwise take a fold's inputs from ahead of the pins (a flop's QN in
# place of the inverter after it), so that a fault on the gate that drives a pin escaped the
# fold. A fold is what the pins drive ahead of the flops, less whatever drives a pin. The
# queue partition's pins come straight from flops, and its netlist stays as it was.
if {$level eq "tm_flow"} {
  set stops DFFHQNx1_ASAP7_75t_[lindex $flavours 0],fakeregfile_64x64,fakeregfile_128x64
  yosys select -set pins t:fakeregfile_* %ci1:+\[raddr_in,ren_in,waddr_in,wdata_in,wmask_in,wen_in\] t:fakeregfile_* %d
  yosys select -set pin_cone @pins %ci*:-$stops
  yosys select -set fold @pins %co*:-$stops @pin_cone %d t:* %i
  yosys submod -name observe_fold @fold
}

# logic
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[lindex $flavours 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr

# netlist clean-up
# the pin nets keep their own names rather than those of the fold's ports
flatten
yosys rename -hide w:observe_fold.*
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_[lindex $flavours 0] A Y
check -assert -mapped

tee -o $out/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
