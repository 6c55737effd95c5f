yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/platform.tcl
source $::env(LEVEL_CFG)

set libs [cell_libs SS]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the partitions stay instances, hardened on their own, and their SRAMs are known by name only
foreach master $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/$master.lib
}
set blackbox_args {}
foreach master $partition_masters {
  lappend blackbox_args --blackboxed-module $master
}
read_slang --top $level --ignore-assertions {*}$blackbox_args {*}$::env(RTL)
hierarchy -check -top $level

# The south ports' reset stages are equal registers, and synthesis merged them into one flop
# that drove all four ports' pins (run 21: port 0's stage on hl3_ready, 35.2 ps at the tree).
# Each stays beside its own port.
yosys setattr -set keep 1 {c:*u_pin_reset.stage_q}

synth -flatten -top $level -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty [lindex $libs 0] {*}$dont_use_args
opt

setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[lindex $flavours 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $synth_period

# The netlist readers of OpenROAD take no parameters on an instance, and the partitions are
# built with their defaults anyway, so the values that slang wrote on the black boxes go.
foreach master $partition_masters {
  tee -q -o $out/$master.cells dump t:$master
  set channel [open $out/$master.cells]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$master
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_[lindex $flavours 0] A Y
check -assert -mapped

tee -o $out/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
