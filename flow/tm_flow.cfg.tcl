# outline, derived in doc/floorplan.rst
set die_width 312.876
set die_height 88.56
set core_margin 2.16
set macro_halo 2.0

# Each bank's metering macro (pins east) and schedule macro (pins west) face a 14 um channel
# that holds the bank's two wrappers. Four pairs stand at each side, alternately flush with
# the north and the south edge, so that every column of macros leaves half the core height
# free for the buses that pass it. The centre holds the arrival pipeline and the schedule side.
set channel 14.0
set pair [expr {2 * 8.36 + $channel}]
set centre [expr {$die_width - 2 * $core_margin - 8 * $pair}]
set macro_rows {}
foreach {edge banks gaps facings} [list \
  north {0 1 2 3} [list 0 $pair [expr {$pair + $centre}] $pair] [list $channel $channel $channel $channel] \
  south {4 5 6 7} [list $pair $pair [expr {$centre + $pair}] $pair] [list $channel $channel $channel east]] {
  set items {}
  foreach bank $banks gap $gaps facing $facings {
    lappend items [list "u_meter.*\\\[$bank\\\].*" MY $gap]
    lappend items [list "u_sched.*\\\[$bank\\\].*" R0 $facing]
  }
  lappend macro_rows $edge $items
}

# pins over the centre and over the free north half of the west inner column: edge, from,
# to (um), ports
set pin_groups {
  {north 96.0 124.0 {cfg_* bist_cmd* bist_fail* test_mode scan_en scan_in* scan_out* hold flush clearing idle}}
  {north 126.0 153.0 {enq_* lku_*}}
  {north 153.0 163.0 {rst_n clk arr_* vrd_*}}
  {north 163.0 187.0 {lkr_* ret_*}}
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
