# outline, derived in doc/floorplan.rst
set die_width 118.584
set die_height 108.0
set core_margin 2.16
set macro_halo 2.0

# Heap levels 7 to 10 along the north edge, west to east. Levels 7 and 8 face one channel,
# level 9 its own and the two level-10 macros the third. Each channel's width is its share
# of the five wrappers, so the first and third take two fifths of the free width each.
set free [expr {$die_width - 2 * $core_margin - 5 * 8.36}]
set channel_pair [expr {0.4 * $free}]
set channel_single [expr {0.2 * $free}]
set macro_rows [list north [list \
  [list {u_heap.u_sram.g_macro?0?.*} MY 0] \
  [list {u_heap.u_sram.g_macro?1?.*} R0 $channel_pair] \
  [list {u_heap.u_sram.g_macro?2?.*} R0 $channel_single] \
  [list {u_heap.u_sram.g_macro?3?.*} MY 0] \
  [list {u_heap.u_sram.g_macro?4?.*} R0 east]]]

# pins over the three channels, clear of the halos, and the departure port centred on the
# south edge: edge, from, to (um), ports
set channel_1 [expr {$core_margin + 8.36}]
set channel_2 [expr {$channel_1 + $channel_pair + 8.36}]
set channel_3 [expr {$channel_2 + $channel_single + 2 * 8.36}]
set pin_groups [list \
  [list north [expr {$channel_1 + 2.0}] [expr {$channel_1 + $channel_pair - 2.0}] \
    {rst_n hold flush clearing idle bist_cmd* bist_fail* test_mode scan_en scan_in* scan_out*}] \
  [list north [expr {$channel_2 + 2.0}] [expr {$channel_2 + $channel_single - 2.0}] \
    {clk enq_valid enq_flow* enq_tag* enq_credit}] \
  [list north [expr {$channel_3 + 2.0}] [expr {$channel_3 + $channel_pair - 2.0}] \
    {lku_valid lku_flow* lku_credit lkr_valid lkr_flow* lkr_length*}] \
  [list south [expr {$die_width / 2 - 24.5}] [expr {$die_width / 2 + 24.5}] \
    {dep_valid dep_ready dep_flow* dep_length*}]]

# power grid
# M5 straps at half the flow partition's pitch: at 5.4 um the 64x64 macro in the north-west
# corner had one supply strap across its bars and dropped 1.08% (run 7). Routing used 3.9% of M5.
# The straps are 0.312 um wide, as the flow partition's, for the top's feed (run 14).
set strap_width 0.312
set strap_pitch 2.7
set strap_offset 1.35

# placement
set place_density 0.60

# scan
set scan_chains 3
set scan_chain_limit 1600
set scan_band 5.4
set scan_end_excluded {}

# repair
set setup_margin 20
