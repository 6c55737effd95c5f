set level $::env(LEVEL)
set target 52.0
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 1.0}]
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $::level: $what"
}

proc area {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# cells, taps and macros, as sign-off counts them, with fill and decap left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK* { set macro_area [expr {$macro_area + $size}] }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $size}] }
    CORE_SPACER { }
    default { set cell_area [expr {$cell_area + $size}] }
  }
}
set core_area [area [$block getCoreArea]]
if {$core_area <= 0.0} {
  fail "no core area in $::env(ODB)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "%s: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $level $cell_area $tap_area $macro_area $core_area]

# Utilization counts only once the partition is routed, because the tree, hold buffers
# and repair still add cells up to then.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "$::env(ODB) has no routed signal wire, so it is not the routed partition"
}

if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%%, outside %.0f%% +/- %.1f" $utilization $target $tolerance]
} else {
  puts [format "%s: utilization %.1f%%, within %.0f%% +/- %.1f" $level $utilization $target $tolerance]
}
puts "check_utilization $level: $failures failed"
exit [expr {$failures > 0}]
