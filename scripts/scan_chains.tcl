set failures 0
set chain_limit 1600

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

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

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc is_latch {master} {
  return [regexp {^(DLL|DHL)} [$master getName]]
}

# the one input and the output of a buffer or inverter
proc buffer_pins {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# the port of the clock that reaches a cell's clock pin, back through buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      break
    }
    set net [[lindex [buffer_pins [$driver getInst]] 0] getNet]
  }
  return none
}

# Walk one chain from its scan_in port: each net leads to the SI pin of the next flop, the D
# pin of a lockup latch, or the chain's scan_out port.
proc walk {block chain} {
  set result [dict create flops 0 clocks {} latches {} inversions 0 ended 0]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "[$block getName]: no net on scan_in\[$chain\]"
    return $result
  }
  set net [$bterm getNet]
  set visited {}
  while {1} {
    set stops {}
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend stops [list latch $inst]
      } elseif {[is_buffer $master] && [$iterm isInputSignal]} {
        lappend buffers [list buffer $inst]
      }
    }
    set ports [lmap port [$net getBTerms] {expr {[string match scan_out* [$port getName]] ? [$port getName] : [continue]}}]
    if {[llength $ports]} {
      if {$ports ne [list "scan_out\[$chain\]"]} {
        fail "[$block getName]: chain $chain ends on [join $ports {, }]"
      }
      dict set result ended 1
      return $result
    }
    # a buffer on the chain is followed only where no scan pin hangs on the net itself
    if {[llength $stops] == 1} {
      lassign [lindex $stops 0] kind inst
    } elseif {![llength $stops] && [llength $buffers] == 1} {
      lassign [lindex $buffers 0] kind inst
    } else {
      fail "[$block getName]: chain $chain leads to [llength $stops] scan pins and [llength $buffers] buffers after [dict get $result flops] flops"
      return $result
    }
    if {[dict exists $visited [$inst getName]]} {
      fail "[$block getName]: chain $chain loops back to [$inst getName]"
      return $result
    }
    dict set visited [$inst getName] 1
    switch $kind {
      flop {
        dict incr result flops
        dict incr result inversions
        set clock [clock_port $inst]
        set clocks [dict get $result clocks]
        dict incr clocks $clock
        dict set result clocks $clocks
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        dict lappend result latches [list [$inst getName] [[$inst getMaster] getName] [clock_port $inst]]
        set net [[$inst findITerm Q] getNet]
      }
      buffer {
        if {[string match INV* [[$inst getMaster] getName]]} {
          dict incr result inversions
        }
        set net [[lindex [buffer_pins $inst] 1] getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "[$block getName]: chain $chain stops at [$inst getName], whose output drives nothing"
      return $result
    }
  }
}

# the partition pin that a top-level port reaches, through buffers either way
proc partition_pin {block port} {
  set net [[$block findBTerm $port] getNet]
  set seen 0
  while {$net ne "NULL" && [incr seen] < 50} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && ![string match fakeregfile* [[$inst getMaster] getName]]} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set step NULL
    if {[string match scan_in* $port]} {
      foreach iterm [$net getITerms] {
        if {[is_buffer [[$iterm getInst] getMaster]] && [$iterm isInputSignal]} {
          set step [lindex [buffer_pins [$iterm getInst]] 1]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
        set step [lindex [buffer_pins [$driver getInst]] 0]
      }
    }
    if {$step eq "NULL"} {
      break
    }
    set net [$step getNet]
  }
  return none
}

set levels [dict create tm_queue [open_block $::env(QUEUE_ODB)] tm_flow [open_block $::env(FLOW_ODB)] \
  huila_tm [open_block $::env(TOP_ODB)]]
set top [dict get $levels huila_tm]

# chains of the partitions and the top's own, by the top's port numbers
set chains {}
for {set port 0} {$port < 4} {incr port} {
  for {set k 0} {$k < 3} {incr k} {
    lappend chains [expr {3 * $port + $k}] u_queue$port tm_queue $k
  }
}
for {set k 0} {$k < 3} {incr k} {
  lappend chains [expr {12 + $k}] u_flow tm_flow $k
}
lappend chains 15 top huila_tm 15

set walked {}
set rows {}
set total 0
set longest 0
foreach {chain instance level local} $chains {
  set key $level,$local
  if {![dict exists $walked $key]} {
    dict set walked $key [walk [dict get $levels $level] $local]
  }
  set result [dict get $walked $key]
  if {$instance ne "top"} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] direction {in out} {
      set found [partition_pin $top $port]
      if {$found ne "$instance/scan_$direction\[$local\]"} {
        fail "$port reaches $found, not $instance/scan_$direction\[$local\]"
      }
    }
  }
  set flops [dict get $result flops]
  incr total $flops
  set longest [expr {max($longest, $flops)}]
  if {!$flops || ![dict get $result ended]} {
    fail "chain $chain ($instance) is not whole"
  }
  if {$flops > $chain_limit} {
    fail "chain $chain ($instance) holds $flops flops, over $chain_limit"
  }
  set clocks {}
  dict for {clock count} [dict get $result clocks] {
    lappend clocks "``$clock`` ([thousands $count])"
  }
  set latches {}
  foreach latch [dict get $result latches] {
    lassign $latch name master clock
    lappend latches "``$name`` (``$master`` on ``$clock``)"
  }
  if {![llength $latches]} {
    set latches none
  }
  lappend rows [list $chain [expr {$instance eq "top" ? "top" : "``$instance``"}] "``scan_in\[$chain\]``" "``scan_out\[$chain\]``" \
    [thousands $flops] [join $clocks ", "] [join $latches ", "] [expr {[dict get $result inversions] % 2 ? "inverted" : "as shifted in"}]]
}

# every scan flop of every level on a chain
dict for {level block} $levels {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  set chained 0
  dict for {key result} $walked {
    if {[string match $level,* $key]} {
      incr chained [dict get $result flops]
    }
  }
  if {$count != $chained} {
    fail "$level: $count scan flops, $chained of them on chains"
  }
}

set text {}
lappend text ".. Written by scripts/scan_chains.tcl (make scan-chains) from each level's stitch database. Do not edit." ""
lappend text "Scan chains" "===========" ""
lappend text "The block has 16 chains, one scan-in and one scan-out port each, and\
[thousands $total] scan flops on them in all, so a pattern takes [thousands $longest] shifts. Each partition's three chains are stitched in\
the partition, and the four queue copies share one layout. A bit leaves a chain inverted\
when the chain has an odd number of flops, since every scan flop passes its inverted output\
on. The lengths count the flops of each chain as the stitch stage joined them, and every\
chain was walked from its scan-in to its scan-out port." ""
lappend text ".. list-table::" "   :header-rows: 1" ""
foreach heading {chain level scan-in scan-out flops "shift clock (flops)" "lockup latches" "bit at scan-out"} {
  lappend text "   [expr {$heading eq "chain" ? "* -" : "  -"}] $heading"
}
foreach row $rows {
  set first 1
  foreach cell $row {
    lappend text "   [expr {$first ? "* -" : "  -"}] $cell"
    set first 0
  }
}
lappend text ""

if {$failures} {
  puts "scan_chains: $failures failures, [file tail $::env(OUT)] not written"
  exit 1
}
set channel [open $::env(OUT) w]
puts -nonewline $channel [join $text \n]
close $channel
puts "scan_chains: 16 chains, $total flops, written to $::env(OUT)"
