source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/top/constraints.tcl

read_db $out/floorplan.odb
read_top_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of its drive and flavour, recreated under its own name. The
# reset synchronizers keep their DFFASRHQN, which has no scan twin, and stay out of the chain.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} {
    continue
  }
  if {[string match DFFASRHQN* $name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $name -> drive flavour]} {
    error "flop [$inst getName] is a $name, which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set flop [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $flop]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] left out: [join $kept {, }]"

write_db $out/scan.odb
stage_report scan
