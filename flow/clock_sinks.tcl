# Register clock pins far from the buffer that drives them are moved to the nearest buffer
# of the same tree that already drives registers, where one stands within the limit, and
# get a buffer of their own otherwise. The tree builder's clusters left a few such
# pins (a flow partition leaf 39 um long, a top buffer 130 um from one of its registers), whose
# clock slew at the routed database broke the 60 ps limit at the typical corner.

proc clock_tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc register_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match clkbuf_* [$inst getName]]} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc move_far_clock_sinks {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]

  # buffers that drive registers, with their tree and output location
  set drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_sram_* $name]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {![llength [register_clock_sinks [$output getNet]]]} {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend drivers [list $inst [clock_tree_root $inst] $x $y]
  }

  set moved 0
  set stranded {}
  foreach driver $drivers {
    lassign $driver inst root x y
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [register_clock_sinks $net] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance <= $limit} {
        continue
      }
      set best {}
      set best_distance $limit
      foreach other $drivers {
        lassign $other other_inst other_root other_x other_y
        if {$other_root ne $root} {
          continue
        }
        set other_distance [expr {abs($pin_x - $other_x) + abs($pin_y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_inst
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        dict lappend stranded [$inst getName] [list $iterm $pin_x $pin_y]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best getFirstOutput] getNet]
      puts [format "%s: moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$inst getName] [expr {$distance / $dbu}] [$best getName] [expr {$best_distance / $dbu}]]
      incr moved
    }
  }
  puts "clock sinks moved: $moved"

  # Pins with no buffer of their tree within the limit (the top's APB registers along the west
  # channel, up to 96 um from theirs in run 17) get a buffer of their own beside them, fed by
  # their old buffer, one for each group of such pins within the limit of each other.
  set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set added 0
  dict for {name pins} $stranded {
    set source [[[$block findInst $name] getFirstOutput] getNet]
    while {[llength $pins]} {
      lassign [lindex $pins 0] first first_x first_y
      set group {}
      set rest {}
      foreach entry $pins {
        lassign $entry iterm pin_x pin_y
        if {abs($pin_x - $first_x) + abs($pin_y - $first_y) <= $limit} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set pins $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set buffer [odb::dbInst_create $block $master clkbuf_near_$added]
      set net [odb::dbNet_create $block clknet_near_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
      $buffer setPlacementStatus PLACED
      puts [format "%s: %d pins of %s on a buffer of their own" [$buffer getName] [llength $group] $name]
      incr added
    }
  }
  puts "clock buffers added beside far pins: $added"
}
