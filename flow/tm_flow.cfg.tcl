# outline, derived in doc/floorplan.rst
set die_width 258.876
set die_height 88.56
set core_margin 2.16
set macro_halo 2.0

# Each bank's metering macro (pins east) and schedule macro (pins west) face a 14 um channel
# that holds the bank's two wrappers. Two columns of pairs stand at each side, backs
# abutting, banks 0 to 3 in the north row and 4 to 7 in the south row. The centre holds the
# arrival pipeline and the schedule side.
set channel 14.0
set centre [expr {$die_width - 2 * $core_margin - 4 * (2 * 8.36 + $channel)}]
set macro_rows {}
foreach {edge banks} {north {0 1 2 3} south {4 5 6 7}} {
  set items {}
  foreach bank $banks gap [list 0 0 $centre 0] facing [list $channel $channel $channel east] {
    lappend items [list "u_meter.*\\\[$bank\\\].*" MY $gap]
    lappend items [list "u_sched.*\\\[$bank\\\].*" R0 $facing]
  }
  lappend macro_rows $edge $items
}

# pins over the centre: edge, from, to (um), ports
set pin_groups {
  {north 68.0 95.0 {cfg_* bist_cmd* bist_fail* test_mode scan_en scan_in* scan_out* hold flush clearing idle}}
  {north 96.0 126.0 {enq_* lku_*}}
  {north 126.0 136.0 {rst_n clk arr_* vrd_*}}
  {north 136.0 164.0 {lkr_* ret_*}}
}

# power grid
set strap_pitch 5.4
set strap_offset 2.7

# placement
# spread to the whole core, which global routing needs here
set place_density 0.50

# scan
set scan_chains 3
set scan_chain_limit 1600
set scan_band 5.4
set scan_end_excluded {}

# repair
set setup_margin 20
