# outline, derived in doc/floorplan.rst
set die_width 152.28
set die_height 88.56
set core_margin 2.16
set macro_halo 2.0

# Heap levels 7 to 10 along the north edge, west to east, with gaps in um. Levels 7 and 8
# face one channel, level 9 its own and the two level-10 macros the third, and each channel
# is as wide as its share of the five wrappers.
set macro_rows {
  north {
    {u_heap.u_sram.g_macro?0?.*  MY 0}
    {u_heap.u_sram.g_macro?1?.*  R0 42.46}
    {u_heap.u_sram.g_macro?2?.*  R0 21.23}
    {u_heap.u_sram.g_macro?3?.*  MY 0}
    {u_heap.u_sram.g_macro?4?.*  R0 east}
  }
}

# pins over the three channels and along the south edge: edge, from, to (um), ports
set pin_groups {
  {north 13.0 50.5 {rst_n hold flush clearing idle bist_cmd* bist_fail* test_mode scan_en scan_in* scan_out*}}
  {north 64.0 80.0 {clk enq_valid enq_flow* enq_tag* enq_credit}}
  {north 102.0 139.0 {lku_valid lku_flow* lku_tag* lku_credit lkr_valid lkr_flow* lkr_length*}}
  {south 51.5 100.5 {dep_valid dep_ready dep_flow* dep_length*}}
}

# power grid
set strap_pitch 5.4
set strap_offset 2.7

# placement
set place_density 0.60

# scan
set scan_chains 3
set scan_chain_limit 1600
set scan_band 5.4
set scan_end_excluded {}

# repair
set setup_margin 20
