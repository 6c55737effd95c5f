source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl

read_db $out/gplace.odb
read_top_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# the clock port behind a flop's clock pin, through buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  error "no clock port found behind [$inst getName]"
}

set domains {clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port $inst] [list $inst $x $y]
  }
}

# The core flops lie in long channels, so the chain runs east along the south half of the
# block and back west along the north half. The APB flops in the west channel follow, near
# both scan pins of the chain.
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south {}
set north {}
foreach flop [dict get $domains clk] {
  if {[lindex $flop 2] < $middle} {
    lappend south $flop
  } else {
    lappend north $flop
  }
}
set core_order [concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]]
set apb_order [lsort -integer -index 2 [dict get $domains apb_clk]]

# the chain must not end on the first stage of a synchronizer
foreach pattern $scan_end_excluded {
  if {[llength $apb_order] > 1 && [string match $pattern [[lindex $apb_order end 0] getName]]} {
    set apb_order [lreplace $apb_order end-1 end [lindex $apb_order end] [lindex $apb_order end-1]]
  }
}
set length [expr {[llength $core_order] + [llength $apb_order]}]
if {$length > $scan_chain_limit} {
  error "the top's chain holds $length flops, over the limit of $scan_chain_limit"
}

proc link {net inst} {
  [$inst findITerm SI] connect $net
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getName]"]
    [$inst findITerm QN] connect $out
  }
  return $out
}

set net [[$block findBTerm "scan_in\[$top_chain\]"] getNet]
foreach flop $core_order {
  set net [link $net [lindex $flop 0]]
}

# The APB flops close the chain behind a latch that is open while clk is low, so the last
# core-domain bit holds for half a shift cycle whatever the skew between the two clocks.
set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_[lindex $flavours 0]] scan_lockup]
[$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
[$latch findITerm D] connect $net
set net [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $net
lassign [lrange [lindex $core_order end] 1 2] x y
$latch setLocation $x $y
$latch setPlacementStatus PLACED
foreach flop $apb_order {
  set net [link $net [lindex $flop 0]]
}

# the scan output leaves the tie cell that the RTL gave it
set bterm [$block findBTerm "scan_out\[$top_chain\]"]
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
global_connect

set channel [open $reports/scan_chains.txt w]
puts $channel "chain $top_chain: [llength $core_order] flops on clk, lockup latch, [llength $apb_order] flops on apb_clk"
close $channel

write_db $out/stitch.odb
estimate_parasitics -placement
stage_report stitch
