proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob $name {
    TAPCELL* { return tap }
    SDF* -
    DFF* { return flop }
    DHL* -
    DLL* { return latch }
    ICG* { return clock_gate }
    TIE* { return tie }
    BUF* -
    HB* { return buffer }
    INV* { return inverter }
    FILL* -
    DECAP* { return fill }
  }
  return logic
}

proc cell_flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    return [dict get $::flavour_names $flavour]
  }
  return none
}

# counts by kind and by flavour, and the areas that utilization needs
proc cell_table {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds {}
  set flavours {}
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr kinds $kind
    if {$kind eq "macro"} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    # filler and decap cells count in neither the cells nor the utilization
    if {$kind eq "fill"} {
      continue
    }
    set flavour [cell_flavour $master]
    dict incr flavours $flavour
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {$flavour eq "SLVT"} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set channel [open $file w]
  puts $channel [format "%-12s %8s" kind count]
  foreach kind [lsort [dict keys $kinds]] {
    puts $channel [format "%-12s %8d" $kind [dict get $kinds $kind]]
  }
  puts $channel ""
  puts $channel [format "%-12s %8s" flavour count]
  foreach flavour [lsort [dict keys $flavours]] {
    puts $channel [format "%-12s %8d" $flavour [dict get $flavours $flavour]]
  }
  puts $channel ""
  puts $channel [format "standard cells     %10d" $cells]
  puts $channel [format "slvt share         %10.1f %%" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  puts $channel [format "cell area          %10.1f um2" $cell_area]
  puts $channel [format "macro area         %10.1f um2" $macro_area]
  puts $channel [format "core area          %10.1f um2" $core_area]
  puts $channel [format "utilization        %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $channel
}

# worst setup slack of the paths to (or through) a set of pins, or "none"
proc worst_slack_of {side pins} {
  if {![llength $pins]} {
    return none
  }
  set paths [find_timing_paths $side $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc macro_pins {direction} {
  set macros [get_cells -filter "ref_name =~ fakeregfile_*" *]
  set pins {}
  foreach pin [get_pins -of_objects $macros -filter "direction == $direction"] {
    if {![regexp {/[rw]clk$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc timing_report {file} {
  set channel [open $file w]
  puts $channel "worst setup slack  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  puts $channel "total negative     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  puts $channel "failing endpoints  [sta::endpoint_violation_count max]"
  puts $channel "worst hold slack   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts $channel "hold failures      [sta::endpoint_violation_count min]"
  puts $channel "into macros        [worst_slack_of -to [macro_pins input]] ps"
  puts $channel "out of macros      [worst_slack_of -through [macro_pins output]] ps"

  # worst endpoints with their startpoints, then the five worst paths in full
  puts $channel ""
  puts $channel [format "%8s  %-60s %s" slack startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%8.1f  %-60s %s" [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $channel ""
  close $channel
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $file
}

# Macros whose x ranges overlap form a column. Horizontal wires can pass a column only
# where no macro stands, because M2 and M4 are blocked over the macros. Each net with pins
# on both sides of a column needs one horizontal track through that gap.
proc crossing_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [list [$box yMin] [$box yMax]]]
    }
  }
  set columns {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high rows
    if {[llength $columns] && $low < [lindex $columns end 1]} {
      lassign [lindex $columns end] column_low column_high column_rows
      set columns [lreplace $columns end end [list $column_low [expr {max($column_high, $high)}] [concat $column_rows [list $rows]]]]
    } else {
      lappend columns [list $low $high [list $rows]]
    }
  }

  set channel [open $file w]
  puts $channel [format "%-20s %8s %8s %8s" "column x um" "gap um" tracks nets]
  foreach column $columns {
    lassign $column low high column_rows
    set crossing 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set west 0
      set east 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set x [lindex [[$iterm getInst] getLocation] 0]
        }
        if {$x < $low} { set west 1 }
        if {$x > $high} { set east 1 }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$x < $low} { set west 1 }
        if {$x > $high} { set east 1 }
      }
      if {$west && $east} {
        incr crossing
      }
    }
    set blocked 0
    set reach [$core yMin]
    foreach rows [lsort -integer -index 0 $column_rows] {
      lassign $rows bottom top
      set bottom [expr {max($bottom, $reach)}]
      if {$top > $bottom} {
        incr blocked [expr {$top - $bottom}]
        set reach $top
      }
    }
    set gap [expr {double([$core dy] - $blocked) / $dbu}]
    puts $channel [format "%8.2f to %8.2f %8.2f %8d %8d" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
      $gap [expr {int($gap / 0.048)}] $crossing]
  }
  close $channel
}

proc stage_report {stage} {
  global reports
  timing_report $reports/${stage}_timing.txt
  cell_table $reports/${stage}_cells.txt
  tee -quiet -file $reports/${stage}_area.txt report_design_area
}
