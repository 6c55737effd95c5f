read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Bump sites of each supply on a square array, VSS half a pitch off VDD in both directions,
# with the middle VDD column at the centre of the block. The rows are centred on the block's
# height, so that both supplies get the same number of rows. The pitch is derived in the
# floorplan document, and each pad is 16 um wide.
set bump_pitch 40.0
set bump_pad 16.0
set origin_x [expr {fmod($width / 2, $bump_pitch)}]
set rows [expr {int(($height - $bump_pad) / ($bump_pitch / 2)) + 1}]
set origin_y [expr {($height - ($rows - 1) * $bump_pitch / 2) / 2}]
set sites [dict create VDD {} VSS {}]
foreach {net offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  for {set x [expr {$origin_x + $offset}]} {$x + $bump_pad / 2 <= $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$origin_y + $offset}]} {$y + $bump_pad / 2 <= $height} {set y [expr {$y + $bump_pitch}]} {
      if {$x >= $bump_pad / 2 && $y >= $bump_pad / 2} {
        dict lappend sites $net [list $x $y]
      }
    }
  }
}

# feed points on the net's own M9 straps under each pad, three along each strap
set channel [open $::env(LEVEL_DIR)/reports/bump_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  foreach site [dict get $sites $net] {
    lassign $site x y
    foreach strap $straps {
      if {abs($strap - $x) <= $bump_pad / 2} {
        foreach step {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
      }
    }
  }
  puts "$net: [llength [dict get $sites $net]] bumps, [llength $points] feed points"
  puts $channel "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $channel
