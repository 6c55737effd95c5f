source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/top/huila_tm.cfg.tcl

set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set work $::env(WORK)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# One corner in the session, the partitions' views of that corner among them, so that each
# model keeps its own clock-to-output.
read_db $::env(ODB)
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach master $partition_masters {
  read_liberty $::env(BLOCKS_DIR)/$master/${master}_$corner.lib
}
read_spef $::env(SPEF)

# The functional constraints less set_driving_cell, which write_timing_model would count into
# every arc. The clocks are propagated, so every arc carries the block's own insertion delay.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name huila_tm_$corner $handoff/huila_tm_$corner.lib

# A hard block's Liberty area is its outline, which chip planning reads, where
# write_timing_model gives the area of its cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set channel [open $handoff/huila_tm_$corner.lib]
set text [read $channel]
close $channel
if {![regsub {(cell \("huila_tm"\) \{\s*area\s*:\s*)[0-9.]+[ \t]*;?} $text "\\1$outline;" text]} {
  error "no area in the model of huila_tm"
}
set channel [open $handoff/huila_tm_$corner.lib w]
puts -nonewline $channel $text
close $channel

# The port budgets count from the mean clock arrival at the block's registers, which the
# check of the hand-off needs beside the model.
set channel [open $handoff/huila_tm_${corner}_clocks.txt w]
foreach clock {clk apb_clk} {
  puts $channel "$clock [format %.1f [mean_clock_arrival $clock]]"
}
close $channel
report_clock_latency > $work/huila_tm_${corner}_latency.txt

# The abstract's obstructions end at the block's last shape, which left the core margin along
# the east edge, where no pin stands, open on every layer (0.54 um on the placed top). Each
# obstruction is widened to the whole outline, since the block occupies every layer over it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/huila_tm.lef
  set width [format %.3f [expr {double([$die dx]) / $dbu}]]
  set height [format %.3f [expr {double([$die dy]) / $dbu}]]
  set channel [open $handoff/huila_tm.lef]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "no obstructions in the abstract of huila_tm"
  }
  set obstructions [string range $text $start end]
  regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obstructions "RECT 0 0 $width $height ;" obstructions
  set channel [open $handoff/huila_tm.lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $channel
}
