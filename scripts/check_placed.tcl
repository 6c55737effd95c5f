set level $::env(LEVEL)
set stage $::env(STAGE)
read_db $::env(ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $::level: $what"
}

# macros fixed, inside the core, on the grid, apart, turned as their LEF allows, with no row beneath
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name at ($x, $y) is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {$orient ni $allowed} {
    fail "$name is turned $orient, which its LEF does not allow"
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] && [$box xMin] < [$r xMax] && [$r yMin] < [$box yMax] && [$box yMin] < [$r yMax]} {
      fail "row [$row getName] runs under $name"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# every supply pin on a net of its kind
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins are open"
}

# Each supply net is in one piece, and once placement is legal every instance sits on it.
# Before that, cells stand off the rows, so only the grid itself is judged.
set grid_only {}
if {$stage in {gplace stitch repair}} {
  set grid_only -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] {*}$grid_only} message]} {
    fail "power grid of [$net getName]: $message"
  }
}

puts "check_placed $level: [llength $macros] macros, $failures failed"
exit [expr {$failures > 0}]
