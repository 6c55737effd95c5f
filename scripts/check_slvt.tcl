set level $::env(LEVEL)
set limit 32.0
read_db $::env(ODB)

# logic cells by threshold flavour, taps, fill and decap aside
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} continue
  dict incr counts $flavour
  incr total
}

set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]
dict for {flavour count} $counts {
  puts [format "%s: %-2s %7d cells %5.1f%%" $level $flavour $count [expr {100.0 * $count / $total}]]
}
if {$total == 0} {
  puts "FAIL $level: no logic cells in $::env(ODB)"
  exit 1
}
if {$share > $limit} {
  puts [format "FAIL %s: SLVT share %.1f%% over %.0f%%" $level $share $limit]
  exit 1
}
puts [format "%s: SLVT share %.1f%%, within %.0f%%" $level $share $limit]
