source $::env(FLOW_DIR)/open.tcl

read_db $out/gplace.odb
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# One band of rows is walked west to east, the next east to west, and so on.
proc serpentine {flops band descending} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set reverse 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {$reverse} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set reverse [expr {!$reverse}]
  }
  return $order
}

# flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set longest [expr {($count + $scan_chains - 1) / $scan_chains}]
# A level over its flop budget is still stitched, so that its layout can be timed, and the
# chain table marks every chain over the limit.
if {$longest > $scan_chain_limit} {
  puts "WARNING scan: $count flops need chains of $longest, over the limit of $scan_chain_limit"
}

# Each chain takes one slice of the core, west to east. It runs down the west half of its
# slice and back up the east half, so that both ends lie near the north edge.
set band [expr {int($scan_band * $dbu)}]
set by_x [lsort -integer -index 1 $flops]
set table {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set slice [lrange $by_x $first $last]
  set half [expr {[llength $slice] / 2}]
  set order [concat \
    [serpentine [lrange $slice 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $slice $half end] $band 0]]

  # A chain must not end on the first stage of a synchronizer, nor on a flop that already
  # drives a port, which would join two ports on one net.
  set end [lindex $order end 0]
  set ports [llength [[[$end findITerm QN] getNet] getBTerms]]
  foreach pattern $scan_end_excluded {
    if {[string match $pattern [$end getName]]} {
      incr ports
    }
  }
  if {$ports} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set net [port_net "scan_in\[$chain\]"]
  set length 0
  set previous [lrange [lindex $order 0] 1 2]
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
  }

  # the scan output leaves the tie cell that the RTL gave it
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net

  set verdict [expr {[llength $order] > $scan_chain_limit ? "over" : "within"}]
  lappend table [format "%-5d %6d %-7s %10.1f  %s ... %s" $chain [llength $order] $verdict [expr {double($length) / $dbu}] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

set channel [open $reports/scan_chains.txt w]
puts $channel [format "%-5s %6s %-7s %10s  %s" chain flops limit "length um" "first ... last"]
puts $channel [join $table \n]
close $channel

write_db $out/stitch.odb
estimate_parasitics -placement
stage_report stitch
