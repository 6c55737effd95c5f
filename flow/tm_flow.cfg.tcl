# outline, derived in doc/floorplan.rst
set die_width 213.3
set die_height 108.0
set core_margin 2.16
set macro_halo 2.0

# Each bank's metering macro (pins east) and schedule macro (pins west) face a 14 um channel
# that holds the bank's two wrappers and opens into the band between the rows. Banks 0 to 3
# stand in the north row and 4 to 7 in the south row. The outer pairs of both rows stand at
# the west and east core edges. The inner north pairs abut them, and the inner south pairs
# stand together under the middle of the north row, so that past the inner pairs a bus
# along the band also has the height of the open row beside it.
set channel 14.0
set pair [expr {2 * 8.36 + $channel}]
set middle [expr {$die_width - 2 * $core_margin - 4 * $pair}]
set macro_rows {}
foreach {edge banks gaps} [list \
  north {0 1 2 3} [list 0 0 $middle 0] \
  south {4 5 6 7} [list 0 [expr {$middle / 2}] 0 [expr {$middle / 2}]]] {
  set items {}
  foreach bank $banks gap $gaps {
    lappend items [list "u_meter.*\\\[$bank\\\].*" MY $gap]
    lappend items [list "u_sched.*\\\[$bank\\\].*" R0 [expr {$bank % 4 == 3 ? "east" : $channel}]]
  }
  lappend macro_rows $edge $items
}

# every port on the north edge over the middle of the north row: edge, from, to (um), ports
set pins_west [expr {$core_margin + 2 * $pair + 1.0}]
set pins_east [expr {$core_margin + 2 * $pair + $middle - 1.0}]
set pin_groups [list [list north $pins_west $pins_east {
  cfg_* bist_cmd* bist_fail* test_mode scan_en scan_in* scan_out* hold flush clearing idle
  enq_* lku_* rst_n clk arr_* vrd_* lkr_* ret_*
}]]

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
