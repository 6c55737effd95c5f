source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/backend.tcl

set partition $::env(PARTITION)
set corner $::env(CORNER)
set stage $::env(PARTITION_STAGE)
set source $::env(PARTITION_DIR)
set handoff $::env(HANDOFF_DIR)
set work $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

# one corner in the session, so each view keeps its own clock-to-output
read_db $source/$stage.odb
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}

# The partition's functional constraints, less set_driving_cell, which write_timing_model
# would otherwise count into every arc. A routed partition has its tree, so its views carry
# the clock's insertion delay in every arc and in the clock pin's tree path.
set ::env(SIGNOFF_MODE) func
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $work/$partition.sdc
source $platform/setRC.tcl
# Before detailed routing (cts, grt) the wires are estimated from placement, with the tree
# as built. The clock wires take M5's resistance, as in the partition's own tree and global
# route stages. With the platform's average, run 26's flow partition read a mean insertion
# delay of 232.2 ps at SS against 199.8 ps on M5, and the top balanced it to the former.
if {$stage in {placed cts grt}} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $source/${stage}_$corner.spef
}

write_timing_model -library_name ${partition}_$corner $handoff/${partition}_$corner.lib

# A placed partition has no tree yet, so its clock pin would carry the whole ideal clock net
# (about 2.3 pF), and the top would balance its tree to that. The view takes the input of the
# partition's future root buffer instead, an estimate until the routed view replaces it.
if {$stage eq "placed"} {
  set root_input [get_property [get_lib_pins */$clock_root_buffer/A] capacitance]
  set channel [open $handoff/${partition}_$corner.lib]
  set text [read $channel]
  close $channel
  if {![regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+;} $text "\\1$root_input;" text]} {
    error "no clock pin capacitance in the view of $partition"
  }
  set channel [open $handoff/${partition}_$corner.lib w]
  puts -nonewline $channel $text
  close $channel
}
report_clock_latency > $work/${partition}_${corner}_latency.txt

# Mean insertion delay at the registers, as sign-off's mean arrival takes it, which the top
# balances to. The view's max_clock_tree_path is the latest register, 14 ps after the mean in
# run 21's queue partition at SS.
set channel [open $handoff/${partition}_${corner}_clock.txt w]
puts $channel [format "%.2f" [mean_clock_arrival clk]]
close $channel

# Port budgets of the functional constraints, which the top holds its side of each pin to
# (hold_partition_budgets), from the slow session. The constraints are written back out so
# that every port's delay can be read one by one.
if {$corner eq "SS"} {
  write_sdc -no_timestamp $work/${partition}_written.sdc
  set budgets {}
  set channel [open $work/${partition}_written.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^create_clock -name clk -period (\S+)} $line -> period]} {
      set budgets [linsert $budgets 0 "clock $period"]
    } elseif {[regexp {^set_clock_uncertainty -setup (\S+) clk$} $line -> uncertainty]} {
      lappend budgets "uncertainty $uncertainty"
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\].* -max .*\[get_ports \{(\S+)\}\]$} \
        $line -> direction delay port]} {
      lappend budgets "$direction $port $delay"
    }
  }
  close $channel
  set channel [open $handoff/${partition}_budgets.txt w]
  puts $channel [join $budgets \n]
  close $channel
}

# abstract and netlist once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$partition.lef
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
      lappend physical_only $master
    }
  }
  write_verilog -remove_cells [lsort -unique $physical_only] $handoff/$partition.v
}
