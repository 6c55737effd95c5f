set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $what"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# the floorplan's pin plan: edge, layer and the partition that each group stands over
set north_layer M5
set south_layer M5
set west_layer M4
set groups [list north u_flow {arr_* vrd_* clk rst_n}]
for {set port 0} {$port < 4} {incr port} {
  lappend groups south u_queue$port [list dep${port}_* hl${port}_*]
}
lappend groups west {} {apb_* scan_* test_mode}

# each pin as {name layer x y edge}, x and y at its centre in um from the die's lower left
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  dict set pins $name [list [join [lsort -unique $layers] ,] $x $y $edge]
}

# every pin in exactly one group of the plan, on its edge and layer and over its partition
set grouped {}
set spans {}
foreach {edge instance patterns} $groups {
  set low [microns [$die xMin]]
  set high [microns [$die xMax]]
  if {$instance ne ""} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      fail "no instance $instance"
      continue
    }
    set box [$inst getBBox]
    set low [microns [expr {[$box xMin] - [$die xMin]}]]
    set high [microns [expr {[$box xMax] - [$die xMin]}]]
    dict set spans $instance [list $low $high]
  }
  set layer [set ${edge}_layer]
  set members {}
  dict for {name pin} $pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $name
        break
      }
    }
  }
  if {![llength $members]} {
    fail "no pin matches $patterns"
  }
  foreach name $members {
    if {[dict exists $grouped $name]} {
      fail "$name falls in two groups of the pin plan"
    }
    dict set grouped $name $instance
    lassign [dict get $pins $name] pin_layer x y pin_edge
    if {$pin_edge ne $edge} {
      fail "$name stands on the $pin_edge edge, not the $edge edge"
    }
    if {$pin_layer ne $layer} {
      fail "$name is on $pin_layer, not $layer"
    }
    if {$instance ne "" && ($x < $low || $x > $high)} {
      fail [format "%s at x %.3f um lies outside %s (%.3f to %.3f um)" $name $x $instance $low $high]
    }
  }
}
dict for {name pin} $pins {
  if {![dict exists $grouped $name]} {
    fail "$name is in no group of the pin plan"
  }
}

# pins of one edge at least two tracks apart, centre to centre
proc pitch {name} {
  set layer [$::tech findLayer $name]
  return [microns [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]]
}

proc along {edge} {
  set found {}
  dict for {name pin} $::pins {
    lassign $pin layer x y pin_edge
    if {$pin_edge eq $edge} {
      lappend found [list $name $layer [expr {$edge eq "west" ? $y : $x}]]
    }
  }
  return [lsort -real -index 2 $found]
}

foreach edge {north south west} {
  set least [expr {2 * [pitch [set ${edge}_layer]] - 1e-6}]
  set previous {}
  foreach pin [along $edge] {
    if {[llength $previous] && [lindex $pin 2] - [lindex $previous 2] < $least} {
      fail [format "%s and %s stand %.3f um apart on the %s edge, under two tracks" \
        [lindex $previous 0] [lindex $pin 0] [expr {[lindex $pin 2] - [lindex $previous 2]}] $edge]
    }
    set previous $pin
  }
}

# ports of the south edge in port order, west to east
for {set port 1} {$port < 4} {incr port} {
  if {[dict exists $spans u_queue$port] && [dict exists $spans u_queue[expr {$port - 1}]] &&
      [lindex [dict get $spans u_queue$port] 0] <= [lindex [dict get $spans u_queue[expr {$port - 1}]] 1]} {
    fail "u_queue$port does not stand east of u_queue[expr {$port - 1}]"
  }
}

# the document
proc table {rows} {
  set lines {}
  set rule "=====  ========================  =====  ========"
  lappend lines $rule [format "%-5s  %-24s  %-5s  %8s" order pin layer "x (um)"] $rule
  foreach row $rows {
    lassign $row order name layer x
    lappend lines [format "%-5d  %-24s  %-5s  %8.3f" $order "``$name``" $layer $x]
  }
  lappend lines $rule
  return [join $lines \n]
}

set source [file join {*}[lrange [file split $::env(ODB)] end-1 end]]
set width [microns [$die dx]]
set height [microns [$die dy]]
set text {}
lappend text ".. Written by scripts/pin_order.tcl (make pin-order) from $source. Do not edit." ""
lappend text "Pin order of the north and south edges" "======================================" ""
lappend text [format "The block is %.3f um by %.3f um. Positions are pin centres in um from the\
block's west edge, and the order counts along the edge from west to east. Every pin was\
checked against the pin plan of the floorplan: its edge, its layer, the partition it\
stands over, and at least two tracks to its neighbours." $width $height] ""

set north {}
set order 0
foreach pin [along north] {
  lappend north [list [incr order] {*}$pin]
}
lappend text "North edge" "----------" ""
lassign [dict get $spans u_flow] low high
lappend text [format "All %d pins stand over \`\`u_flow\`\` (%.3f to %.3f um) on %s." [llength $north] $low $high $north_layer] ""
lappend text [table $north] ""

lappend text "South edge" "----------" ""
set order 0
set by_port {}
foreach pin [along south] {
  incr order
  regexp {^(?:dep|hl)([0-3])_} [lindex $pin 0] -> port
  dict lappend by_port $port [list $order {*}$pin]
}
for {set port 0} {$port < 4} {incr port} {
  if {![dict exists $by_port $port]} {
    fail "no south pin of port $port"
    continue
  }
  set rows [dict get $by_port $port]
  lassign [dict get $spans u_queue$port] low high
  set title "Port $port"
  lappend text $title [string repeat ~ [string length $title]] ""
  lappend text [format "The %d pins of port %d stand under \`\`u_queue%d\`\` (%.3f to %.3f um) on %s." \
    [llength $rows] $port $port $low $high $south_layer] ""
  lappend text [table $rows] ""
}

if {$failures} {
  puts "pin_order: $failures failures, [file tail $::env(OUT)] not written"
  exit 1
}
set channel [open $::env(OUT) w]
puts -nonewline $channel [join $text \n]
close $channel
puts "pin_order: [llength $north] north and $order south pins match the pin plan, [dict size $pins] pins in all, written to $::env(OUT)"
