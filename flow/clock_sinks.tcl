# Register clock pins far from the buffer that drives them are moved to the nearest buffer
# of the same tree that already drives registers, where one stands within the limit. The tree builder's clusters left a few such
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
        puts [format "%s: %.1f um from %s, no buffer of its tree within the limit" [[$iterm getInst] getName] [expr {$distance / $dbu}] [$inst getName]]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best getFirstOutput] getNet]
      puts [format "%s: moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$inst getName] [expr {$distance / $dbu}] [$best getName] [expr {$best_distance / $dbu}]]
      incr moved
    }
  }
  puts "clock sinks moved: $moved"
}
