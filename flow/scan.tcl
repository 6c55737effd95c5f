source $::env(FLOW_DIR)/open.tcl

read_db $out/floorplan.odb
read_flow_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and flavour. The two masters have different
# pins, so the flop is recreated under its own name and its nets are joined again. SI stays
# open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} {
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
puts "scan: $swapped flops swapped to SDFH"

write_db $out/scan.odb
stage_report scan
