# outline, derived in doc/floorplan.rst
set die_width 275.886
set die_height 108.0
set core_margin 4.32
set macro_halo 2.0

# Metering macros in the west half, schedule macros in the east half. Facing macros (MY with
# pins east, R0 with pins west) share a channel, and pairs stand back to back, so no macro has
# open rows behind it. The metering banks 0 to 3 stand in the north row and 4 to 7 in the
# south row, in two pairs each.
set pair_count 4
set channel [expr {floor(($die_width - 2 * $core_margin - 2 * $pair_count * 8.36) / $pair_count / 0.054) * 0.054}]
set pair [expr {2 * 8.36 + $channel}]
set outer_channel 14.0
set core_right [expr {$die_width - $core_margin}]

# Schedule banks 0 and 1 alone face the schedule's north channel, 116.97 um wide, which holds
# the ports and their rings. With four banks in the north row, the rings straddled the
# back-to-back pair of banks 1 and 2 and left 633 overflows on it (run 26). Banks 2 to 7 stand
# in the south row, banks 4 to 7 in two narrow channels at the east end that hold little but
# their wrappers, and banks 2 and 3 in the wide channel beside the metering half.
set wrapper_channel 16.8
set south_backs [list [expr {$core_margin + 8.36 + $outer_channel}] [expr {$core_margin + $pair + $channel / 2}]]
set back [expr {$core_right - 8.36 - $wrapper_channel - 2 * 8.36}]
set east_backs {}
for {set index 0} {$index < 2} {incr index} {
  set back [expr {round($back / 0.054) * 0.054}]
  set east_backs [linsert $east_backs 0 $back]
  set back [expr {$back - $wrapper_channel - 2 * 8.36}]
}
lappend south_backs {*}$east_backs

set gaps(north) [list $channel $channel east]
set gaps(south) {}
set west_end [expr {$core_margin + 8.36}]
foreach back $south_backs {
  set back [expr {round($back / 0.054) * 0.054}]
  lappend gaps(south) [expr {$back - $west_end}]
  set west_end [expr {$back + 2 * 8.36}]
}
lappend gaps(south) east

set macro_rows {}
foreach {edge banks} {
  north {u_meter 0 u_meter 1 u_meter 2 u_meter 3 u_sched 0 u_sched 1}
  south {u_meter 4 u_meter 5 u_meter 6 u_meter 7 u_sched 2 u_sched 3 u_sched 4 u_sched 5 u_sched 6 u_sched 7}
} {
  set items {}
  set position 0
  foreach {group bank} $banks {
    set pattern "$group.*\\\[$bank\\\].*"
    if {$position % 2 == 0} {
      lappend items [list $pattern MY 0]
    } else {
      lappend items [list $pattern R0 [lindex $gaps($edge) [expr {$position / 2}]]]
    }
    incr position
  }
  lappend macro_rows $edge $items
}

# ports over the metering channel of banks 2 and 3 and over the schedule's north channel, none
# over the macros: the arrival and control side, and the schedule's ports
set channel_1 [expr {$core_margin + $pair + 8.36}]
set channel_2 [expr {$core_margin + 2 * $pair + 8.36}]
set pin_groups [list \
  [list north [expr {$channel_1 + 1.0}] [expr {$channel_1 + $channel - 1.0}] {
    cfg_* bist_cmd* bist_fail* test_mode scan_en scan_in* scan_out* hold flush clearing idle
    rst_n clk arr_* vrd_*
  }] \
  [list north [expr {$channel_2 + 1.0}] [expr {$core_right - 8.36 - 1.0}] {
    enq_* lku_* lkr_* ret_*
  }]]

# power grid
# The top feeds each partition through the middle of its M5 supply pins, and with 0.12 um
# straps the flow partition's centre dropped 4.88% (VDD) and 11.21% (VSS) in run 13's top
# sign-off. The straps are 0.312 um, a width that M5's width table allows. Every 2.7 um they
# left 804 global-route overflows against 84 every 5.4 um (run 15 trials).
set strap_width 0.312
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
