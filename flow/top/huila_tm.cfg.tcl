# partitions in one row, west to east, each queue above its port
set partitions {u_queue0 tm_queue u_queue1 tm_queue u_flow tm_flow u_queue2 tm_queue u_queue3 tm_queue}
set partition_orientation R0
set partition_masters {tm_queue tm_flow}
# flat timing judges the queue partition's pins against its budgets, the flow partition's by
# their slack
set budget_masters {tm_queue}
foreach master $partition_masters {
  lappend macro_lefs $::env(BLOCKS_DIR)/$master/$master.lef
  lappend macro_libs $::env(BLOCKS_DIR)/$master/${master}_SS.lib
}

# channels of the specification, at most 10 um each
set channel_west 10.0
set channel_between 10.0
set channel_north 10.0
set channel_south 10.0
set partition_halo 1.0
set core_margin 0.54

# synthesis
set synth_period 1176

# power: straps on M5 in the channels alone, the mesh over everything on M8 and M9
set m5_pitch 5.4
set m5_offset 1.35
# M8 straps of 0.6 um, VDD and VSS alternating every 1.35 um, so that every M5 supply pin of
# a partition meets an M8 strap of each supply every 2.7 um with a stack of four rows of cuts
# (a taller M6 pad breaks M6.W.2). M9 straps of 2.0 um, the widest the deck allows,
# alternating every 3 um.
set m8_width 0.6
set m8_pitch 2.7
set m8_offset 0.0
set m9_width 2.0
set m9_pitch 6.0
set m9_offset 1.0

# placement and repair
set place_density 0.55
# the head-length buffers' registers stand in the upper rows (um) of the north channel within
# a reach (um) of the flow partition's return pins
set return_region_height 4.32
set return_region_reach 40.0
set setup_margin 20
set macro_halo $partition_halo

# the top's own chain is scan_in[15] to scan_out[15]
set top_chain 15
set scan_chain_limit 1600
set scan_end_excluded {*u_sync.meta_q*}

# the reset synchronizers keep their asynchronous flops, which scan leaves out
set dont_use [lsearch -all -inline -not $dont_use DFFASRHQN*]
