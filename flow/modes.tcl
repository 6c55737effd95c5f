# placed timing by default, or a later stage's with propagated clocks at SS and FF
set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {$stage ne "placed"} {
  set corners {SS FF}
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/open.tcl

read_db $out/$stage.odb
read_sdc $::env(CONSTRAINTS_DIR)/$level.sdc
source $platform/setRC.tcl
switch $stage {
  placed {
    estimate_parasitics -placement
  }
  final {
    foreach corner $corners {
      read_spef -corner $corner $out/final_$corner.spef
    }
  }
  default {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
  }
}
timing_report $reports/${stage}_$::env(SIGNOFF_MODE)_timing.txt
