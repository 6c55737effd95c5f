set partition_top M5
set supply_layers {M8 M9}
set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $what"
}

proc open_block {path} {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# routing layers from M1 upwards, by number
proc layer_number {layer} {
  return [$layer getRoutingLevel]
}

# every wire shape of a net as {layer_name bottom top xMin yMin xMax yMax}, vias by their
# bottom and top routing layers
proc signal_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [layer_number [$via getBottomLayer]]
        set top [layer_number [$via getTopLayer]]
        set name [[$via getBottomLayer] getName]
      } else {
        set layer [$shape getTechLayer]
        set bottom [layer_number $layer]
        set top $bottom
        set name [$layer getName]
      }
      lappend shapes [list $name $bottom $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [layer_number [$via getBottomLayer]]
        set top [layer_number [$via getTopLayer]]
        set name [[$via getBottomLayer] getName]
      } else {
        set layer [$box getTechLayer]
        set bottom [layer_number $layer]
        set top $bottom
        set name [$layer getName]
      }
      lappend shapes [list $name $bottom $top [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set top_block [open_block $::env(TOP_ODB)]
set tech [[$top_block getDb] getTech]
set partition_level [layer_number [$tech findLayer $partition_top]]
set pin_slack [expr {[$tech getDbUnitsPerMicron] / 20}]

# Partitions: the highest layer of their own wires, which is the floor for the top's wires
# over them, and supply pins on M5.
set partition_masters {}
set floors {}
foreach {master path} [list tm_queue $::env(QUEUE_ODB) tm_flow $::env(FLOW_ODB)] {
  set block [open_block $path]
  if {![routed $block]} {
    fail "$master: $path has no routed signal wire"
  }
  set highest 0
  foreach net [$block getNets] {
    set shapes [expr {[$net isSpecial] ? [supply_shapes $net] : [signal_shapes $net]}]
    foreach shape $shapes {
      set highest [expr {max($highest, [lindex $shape 2])}]
    }
  }
  set highest_name [[$tech findRoutingLayer $highest] getName]
  puts "$master: wires up to $highest_name"
  dict set floors $master [expr {max($highest, $partition_level)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          incr pins
          if {[[$box getTechLayer] getName] ne $partition_top} {
            fail "$master: supply pin of [$net getName] on [[$box getTechLayer] getName], not $partition_top"
          }
        }
      }
    }
    if {!$pins} {
      fail "$master: [$net getName] has no supply pin"
    }
  }
  dict set partition_masters $master 1
}

# top: over a partition only the layers above its own, but where a wire meets a pin
if {![routed $top_block]} {
  fail "huila_tm: $::env(TOP_ODB) has no routed signal wire"
}
set partitions {}
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $partition_masters [$master getName]]} continue
  if {[$inst getOrient] ne "R0"} {
    fail "huila_tm: [$inst getName] is turned [$inst getOrient], which this check does not handle"
    continue
  }
  lassign [$inst getLocation] x y
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [layer_number [$box getTechLayer]] \
          [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  set box [$inst getBBox]
  lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins \
    [dict get $floors [$master getName]]]
}
if {[llength $partitions] != 5} {
  fail "huila_tm: [llength $partitions] partitions found, not 5"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The part of a shape that lies over the partition must lie on one of its pins of the same
# layer, give or take the wire's end extension.
proc on_pin {shape footprint pins} {
  lassign $shape name bottom top x0 y0 x1 y1
  lassign $footprint fx0 fy0 fx1 fy1
  set cx0 [expr {max($x0, $fx0)}]
  set cy0 [expr {max($y0, $fy0)}]
  set cx1 [expr {min($x1, $fx1)}]
  set cy1 [expr {min($y1, $fy1)}]
  foreach pin $pins {
    lassign $pin level px0 py0 px1 py1
    if {$level != $bottom} continue
    set slack $::pin_slack
    if {$cx0 >= $px0 - $slack && $cy0 >= $py0 - $slack && $cx1 <= $px1 + $slack && $cy1 <= $py1 + $slack} {
      return 1
    }
  }
  return 0
}

set strays {}
set supply_found {}
foreach net [$top_block getNets] {
  set special [$net isSpecial]
  set shapes [expr {$special ? [supply_shapes $net] : [signal_shapes $net]}]
  foreach shape $shapes {
    lassign $shape name bottom top x0 y0 x1 y1
    if {$special} {
      dict set supply_found [$net getName] $name 1
    }
    foreach partition $partitions {
      lassign $partition instance px0 py0 px1 py1 pins floor
      if {$bottom > $floor} continue
      if {![overlaps [list $x0 $y0 $x1 $y1] [list $px0 $py0 $px1 $py1]]} continue
      if {[on_pin $shape [list $px0 $py0 $px1 $py1] $pins]} continue
      set key [list [$net getName] $name $instance]
      if {![dict exists $strays $key]} {
        dict set strays $key [list 0 $x0 $y0]
      }
      dict set strays $key [lreplace [dict get $strays $key] 0 0 [expr {[lindex [dict get $strays $key] 0] + 1}]]
    }
  }
}

# strays grouped by net, layer and partition
set dbu [$tech getDbUnitsPerMicron]
set shown 0
dict for {key entry} $strays {
  lassign $key net layer instance
  lassign $entry count x y
  if {[incr shown] > 20} {
    fail "huila_tm: [expr {[dict size $strays] - 20}] more groups of shapes over the partitions"
    break
  }
  set shapes [expr {$count == 1 ? "1 shape at" : "$count shapes, the first at"}]
  fail [format "huila_tm: %s of %s over %s, where the partition routes (%s %.3f %.3f)" \
    $layer $net $instance $shapes [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# top supplies on M8 and M9, entering at M9
foreach net [$top_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach layer $supply_layers {
    if {![dict exists $supply_found [$net getName] $layer]} {
      fail "huila_tm: [$net getName] has no wire on $layer"
    }
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] ne [lindex $supply_layers end]} {
    fail "huila_tm: [$net getName] has its pins on [lsort [dict keys $layers]], not [lindex $supply_layers end]"
  }
  puts "huila_tm: [$net getName] on [lsort [dict keys [dict get $supply_found [$net getName]]]]"
}
puts "check_layers: $failures failed"
exit [expr {$failures > 0}]
