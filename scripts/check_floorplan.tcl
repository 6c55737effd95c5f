set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set routed [expr {[string match route* $stage] || $stage eq "final"}]
set legal [expr {$stage ni {floorplan scan pdn gplace stitch repair}}]
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set passes 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc judge {ok what} {
  if {$ok} {
    incr ::passes
  } else {
    incr ::failures
    puts "FAIL $::level: $what"
  }
}

# pins of a fakeregfile sit on its west edge in R0
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return none }
  }
}

proc overlaps {low_a high_a low_b high_b} {
  return [expr {$low_a < $high_b && $low_b < $high_a}]
}

proc edge_of {box outline} {
  set margin 10
  if {[$box yMax] >= [$outline yMax] - $margin} { return north }
  if {[$box yMin] <= [$outline yMin] + $margin} { return south }
  if {[$box xMin] <= [$outline xMin] + $margin} { return west }
  if {[$box xMax] >= [$outline xMax] - $margin} { return east }
  return inside
}

# the flow's settings for the level
source flow/platform.tcl
if {$level eq "huila_tm"} {
  if {![info exists ::env(BLOCKS_DIR)]} {
    set ::env(BLOCKS_DIR) build/huila_tm/blocks
  }
  source flow/top/huila_tm.cfg.tcl
  foreach setting {channel_west channel_between channel_north channel_south} {
    judge [expr {[set $setting] <= 10.0}] "the flow's $setting of [set $setting] um is over 10 um"
  }
} else {
  source flow/$level.cfg.tcl
  judge [expr {$scan_chains == 3}] "the flow stitches $scan_chains chains, not 3"
}
judge [expr {$scan_chain_limit <= 1600}] "the flow allows chains of $scan_chain_limit flops"

# targets by level
set chain_limit 1600
switch $level {
  tm_queue {
    set chain_count 3
    set signal_top M5
    set supply_layers {M5}
    set pin_sides {
      dep_* south
      * north
    }
  }
  tm_flow {
    set chain_count 3
    set signal_top M5
    set supply_layers {M5}
    set pin_sides {
      * north
    }
  }
  huila_tm {
    set chain_count 16
    set signal_top M7
    set supply_layers {M8 M9}
    set pin_sides {
      arr_* north
      vrd_* north
      clk north
      rst_n north
      dep* south
      hl* south
      apb_* west
      scan_* west
      test_mode west
    }
  }
  default {
    error "unknown level $level"
  }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization of a partition
if {$level ne "huila_tm"} {
  set band [expr {$routed ? {48 56} : {40 52}}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "%s: utilization %.1f%% at %s (band %s%%)" $level $utilization $stage [join $band " to "]]
  judge [expr {$utilization >= [lindex $band 0] && $utilization <= [lindex $band 1]}] \
    [format "utilization %.1f%% outside %s%%" $utilization [join $band " to "]]
}

# macros inside the core, apart, and flush with an edge or clear of it by a tap row
# A gap smaller than one row holds no cells, so it counts as flush.
set tap_clearance [expr {14 * $dbu}]
set row_height [expr {round(0.27 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is not fixed"
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name lies outside the core"
  if {$level eq "huila_tm"} continue
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    judge [expr {$gap < $row_height || $gap >= $tap_clearance}] [format "%s is %.2f um from a core edge, neither flush nor 14 um clear" $name [um $gap]]
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    judge [expr {![overlaps [$a xMin] [$a xMax] [$b xMin] [$b xMax]] || ![overlaps [$a yMin] [$a yMax] [$b yMin] [$b yMax]]}] \
      "[$first getName] overlaps [$second getName]"
  }
}

# keep-outs: no row and no cell within the halo of a macro, and M2 and M4 blocked over it
set halo [expr {int($macro_halo * $dbu)}]
judge [expr {$macro_halo >= 1.0}] "the flow's macro halo of $macro_halo um is under 1 um"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set keep_x0 [expr {[$box xMin] - $halo}]
  set keep_y0 [expr {[$box yMin] - $halo}]
  set keep_x1 [expr {[$box xMax] + $halo}]
  set keep_y1 [expr {[$box yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[overlaps [$r xMin] [$r xMax] $keep_x0 $keep_x1] && [overlaps [$r yMin] [$r yMax] $keep_y0 $keep_y1]} {
      incr rows
    }
  }
  judge [expr {$rows == 0}] "$rows rows run inside the keep-out of $name"
  if {$level ne "huila_tm"} {
    set blocked {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$obstruction getDX] >= [[$inst getMaster] getWidth] - 200} {
        lappend blocked [$layer getName]
      }
    }
    foreach layer_name {M2 M4} {
      judge [expr {$layer_name in $blocked}] "$layer_name is not blocked over $name"
    }
  }

  # global placement overlaps freely, so cells are held to the keep-out only once legal
  if {!$legal} continue
  set intruders 0
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} continue
    set c [$cell getBBox]
    if {[overlaps [$c xMin] [$c xMax] $keep_x0 $keep_x1] && [overlaps [$c yMin] [$c yMax] $keep_y0 $keep_y1]} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "$intruders cells inside the keep-out of $name"
}

# every fakeregfile faces a channel of at least 10 um with its pins, for its wrapper and the
# hold buffers at its inputs
if {$level ne "huila_tm"} {
  set channel_min [expr {10 * $dbu}]
  foreach inst $macros {
    set name [$inst getName]
    set side [pin_side $inst]
    judge [expr {$side ne "none"}] "$name is turned [$inst getOrient], so its pins leave the long edge"
    if {$side eq "none"} continue
    set box [$inst getBBox]
    if {$side eq "west"} {
      set gap [expr {[$box xMin] - [$core xMin]}]
    } else {
      set gap [expr {[$core xMax] - [$box xMax]}]
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set o [$other getBBox]
      if {![overlaps [$o yMin] [$o yMax] [$box yMin] [$box yMax]]} continue
      if {$side eq "west" && [$o xMax] <= [$box xMin]} {
        set gap [expr {min($gap, [$box xMin] - [$o xMax])}]
      } elseif {$side eq "east" && [$o xMin] >= [$box xMax]} {
        set gap [expr {min($gap, [$o xMin] - [$box xMax])}]
      }
    }
    judge [expr {$gap >= $channel_min}] [format "pins of %s face a gap of %.2f um" $name [um $gap]]
  }
}

# partitions in one row at the top, queues alike, channels of 10 um at most
if {$level eq "huila_tm"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "%s: outline %.1f um by %.1f um, %.2f to 1" $level [um [$die dx]] [um [$die dy]] $aspect]
  judge [expr {$aspect >= 5.5 && $aspect <= 6.5}] [format "the outline is %.2f to 1, not about 6 to 1" $aspect]
  set order {u_queue0 u_queue1 u_flow u_queue2 u_queue3}
  set channel_max [expr {10 * $dbu}]
  set west [$die xMin]
  foreach name $order {
    set inst [$block findInst $name]
    judge [expr {$inst ne "NULL"}] "partition $name is missing"
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    judge [expr {[$box xMin] > $west && [$box xMin] - $west <= $channel_max}] \
      [format "%s starts %.2f um east of its western neighbour" $name [um [expr {[$box xMin] - $west}]]]
    judge [expr {[$box yMin] - [$die yMin] <= $channel_max && [$die yMax] - [$box yMax] <= $channel_max}] \
      "$name leaves a south or north channel over 10 um"
    set west [$box xMax]
  }
  set orients [lsort -unique [lmap name {u_queue0 u_queue1 u_queue2 u_queue3} {[$block findInst $name] getOrient}]]
  judge [expr {[llength $orients] == 1}] "queue partitions are turned differently ($orients)"
}

# pin sides and the order of the south ports
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} continue
  set pins [$bterm getBPins]
  judge [expr {[llength $pins] > 0}] "$name has no pin shape"
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side [edge_of $box $die]
      judge [expr {$side eq $expected}] "$name is on the $side edge, not $expected"
      set layer [$box getTechLayer]
      judge [expr {[$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]}] \
        "$name is on [$layer getName], above $signal_top"
    }
  }
  if {$level eq "huila_tm" && [regexp {^(?:dep|hl)([0-3])_} $name -> port]} {
    set queue [[$block findInst u_queue$port] getBBox]
    set x [[$bterm getBBox] xCenter]
    judge [expr {$x >= [$queue xMin] && $x <= [$queue xMax]}] "$name is not under u_queue$port"
  }
}

# supplies on their layers
set supply_found {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict set supply_found [[$wire getTechLayer] getName] 1
    }
  }
}
set supply_top [lindex $supply_layers end]
set limit [[[ord::get_db_tech] findLayer $supply_top] getRoutingLevel]
dict for {layer_name unused} $supply_found {
  judge [expr {[[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel] <= $limit}] "supply wires on $layer_name, above $supply_top"
}
foreach layer_name $supply_layers {
  judge [dict exists $supply_found $layer_name] "no supply straps on $layer_name"
}

# signal wires once routed
if {$routed} {
  set signal_limit [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set high 0
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_limit} {
        set high 1
      }
    }
    judge [expr {!$high}] "[$net getName] is routed above $signal_top"
  }
}

# scan chains, traced from each scan_in through buffers and lockup latches
proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc is_passing {master} {
  return [regexp {^(BUF|INV|HB|DLL)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the port that clocks a flop, through the buffers and gates of the tree
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return unknown
    }
    set source [$driver getInst]
    set next NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return unknown
}

# what follows a net in the chain: SI pins, partitions' scan_in pins and scan_out ports
proc next_links {net} {
  set found {}
  set queue [list $net 0 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current depth latched]
    if {[dict exists $seen [$current getId]] || $depth > 64} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $latched]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst $latched]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm $latched]
      } elseif {[is_passing $master] && [output_net $inst] ne "NULL"} {
        set latch [expr {$latched || [string match DLL* [$master getName]]}]
        lappend queue [output_net $inst] [expr {$depth + 1}] $latch
      }
    }
  }
  return $found
}

set chains 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in(?:\[(\d+)\])?$} $name -> index]} continue
  if {$index eq ""} {
    set index 0
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set blocks {}
  set end ""
  set domain ""
  while {$net ne "NULL"} {
    set links [next_links $net]
    set flops [lsearch -all -inline -index 0 $links flop]
    set entries [lsearch -all -inline -index 0 $links block]
    set ports [lsearch -all -inline -index 0 $links port]
    if {[llength $flops] + [llength $entries] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    }
    if {[llength $flops] + [llength $entries] != 1} {
      set end "broken after $length flops ([llength $flops] flops, [llength $entries] partitions and [llength $ports] ports follow)"
      break
    }
    if {[llength $flops] == 1} {
      lassign [lindex $flops 0] kind inst latched
      set root [clock_root $inst]
      if {$domain ne "" && $root ne $domain && !$latched} {
        judge 0 "chain $name passes from $domain to $root at [$inst getName] without a lockup latch"
      }
      set domain $root
      incr length
      set net [output_net $inst]
    } else {
      set iterm [lindex $entries 0 1]
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      lappend blocks [$inst getName] $pin
      set out [$inst findITerm [string map {scan_in scan_out} $pin]]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }
    if {$length > 10 * $chain_limit} {
      set end "a loop"
      break
    }
  }
  puts "$level: chain $name holds $length flops of its own, passes {$blocks} and ends at $end"
  set wanted [expr {$index eq "0" && $name eq "scan_in" ? "scan_out" : "scan_out\[$index\]"}]
  judge [expr {$end eq $wanted}] "chain $name ends at $end, not $wanted"
  judge [expr {$length <= $chain_limit}] "chain $name holds $length flops"
  if {$level eq "huila_tm"} {
    if {$index < 12} {
      set expected [list u_queue[expr {$index / 3}] "scan_in\[[expr {$index % 3}]\]"]
    } elseif {$index < 15} {
      set expected [list u_flow "scan_in\[[expr {$index - 12}]\]"]
    } else {
      set expected {}
    }
    judge [expr {$blocks eq $expected}] "chain $name passes {$blocks}, not {$expected}"
    if {$expected ne ""} {
      judge [expr {$length == 0}] "chain $name picks up $length top flops around its partition"
    }
  }
}
judge [expr {$chains == $chain_count}] "$chains scan chains, not $chain_count"

puts "check_floorplan $level: $passes passed, $failures failed"
exit [expr {$failures > 0}]
