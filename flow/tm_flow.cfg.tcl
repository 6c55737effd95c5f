# outline, derived in doc/floorplan.rst
set die_width 275.886
set die_height 108.0
set core_margin 4.32
set macro_halo 2.0

# Metering macros in the west half, schedule macros in the east half, banks 0 to 3 of each
# group in the north row and banks 4 to 7 in the south row. Positions 2k (pins east) and 2k+1
# (pins west) of a row face a shared channel, and pairs stand back to back, so no macro has
# open rows behind it. The south row's back-to-back macros stand under north channels, so that
# no column of macros spans both rows.
set pair_count 4
set channel [expr {floor(($die_width - 2 * $core_margin - 2 * $pair_count * 8.36) / $pair_count / 0.054) * 0.054}]
set pair [expr {2 * 8.36 + $channel}]
set outer_channel 14.0
set south_backs [list [expr {$core_margin + 8.36 + $outer_channel}]]
# The schedule half's south pair stands under the eastern north channel, away from the
# schedule's ports and central logic, which the middle north channel holds. Under the middle
# one its column carried about 1,000 nets and overflowed.
foreach north_channel {1 3} {
  lappend south_backs [expr {$core_margin + $north_channel * $pair + $channel / 2}]
}

set gaps(north) [lrepeat [expr {$pair_count - 1}] $channel]
set gaps(south) {}
set west_end [expr {$core_margin + 8.36}]
foreach back $south_backs {
  set back [expr {round($back / 0.054) * 0.054}]
  lappend gaps(south) [expr {$back - $west_end}]
  set west_end [expr {$back + 2 * 8.36}]
}

set macro_rows {}
foreach {edge groups} {north {u_meter 0 u_sched 0} south {u_meter 4 u_sched 4}} {
  set items {}
  set position 0
  foreach {group first} $groups {
    for {set bank $first} {$bank < $first + 4} {incr bank} {
      set pattern "$group.*\\\[$bank\\\].*"
      if {$position % 2 == 0} {
        lappend items [list $pattern MY 0]
      } elseif {$position == 7} {
        lappend items [list $pattern R0 east]
      } else {
        lappend items [list $pattern R0 [lindex $gaps($edge) [expr {$position / 2}]]]
      }
      incr position
    }
  }
  lappend macro_rows $edge $items
}

# ports over the two middle channels only, none over the macros between them: the arrival
# and control side over a metering channel, the schedule's ports over a schedule channel
set channel_1 [expr {$core_margin + $pair + 8.36}]
set channel_2 [expr {$core_margin + 2 * $pair + 8.36}]
set pin_groups [list \
  [list north [expr {$channel_1 + 1.0}] [expr {$channel_1 + $channel - 1.0}] {
    cfg_* bist_cmd* bist_fail* test_mode scan_en scan_in* scan_out* hold flush clearing idle
    rst_n clk arr_* vrd_*
  }] \
  [list north [expr {$channel_2 + 1.0}] [expr {$channel_2 + $channel - 1.0}] {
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
