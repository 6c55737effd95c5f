set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 10.0}]
set partitions {u_queue0 u_queue1 u_flow u_queue2 u_queue3}
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL huila_tm: $what"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# partitions in one row, west to east
set boxes {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no partition $name in $::env(ODB)"
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "$name is not placed"
    continue
  }
  lappend boxes [list $name [$inst getBBox]]
}
if {$failures} {
  puts "check_channels: $failures failed"
  exit 1
}
set boxes [lsort -command {apply {{a b} {expr {[[lindex $a 1] xMin] - [[lindex $b 1] xMin]}}}} $boxes]
set order [lmap entry $boxes {lindex $entry 0}]
if {$order ne $partitions} {
  fail "partitions stand as $order from west to east, not $partitions"
}

# Every channel is measured from the partitions' boundaries to each other and to the die
# edge. A negative width is an overlap.
set channels {}
lassign [lindex $boxes 0] first first_box
lassign [lindex $boxes end] last last_box
lappend channels "west edge" [expr {[$first_box xMin] - [$die xMin]}]
lappend channels "east edge" [expr {[$die xMax] - [$last_box xMax]}]
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] west west_box
  lassign [lindex $boxes $i] east east_box
  lappend channels "$west to $east" [expr {[$east_box xMin] - [$west_box xMax]}]
}
foreach entry $boxes {
  lassign $entry name box
  lappend channels "north of $name" [expr {[$die yMax] - [$box yMax]}]
  lappend channels "south of $name" [expr {[$box yMin] - [$die yMin]}]
}

foreach {channel width} $channels {
  set um [microns $width]
  if {$width < 0} {
    fail [format "%s is %.3f um, an overlap" $channel $um]
  } elseif {$um > $limit} {
    fail [format "%s is %.3f um, over %.1f um" $channel $um $limit]
  } else {
    puts [format "huila_tm: %-22s %7.3f um" $channel $um]
  }
}
puts "check_channels: [expr {[llength $channels] / 2}] channels, $failures failed"
exit [expr {$failures > 0}]
