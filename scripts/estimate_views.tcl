source flow/platform.tcl
read_db $::env(ODB)
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}

# netlist without taps and fill, as the final stage writes it
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)

# Wires estimated from placement, or from the global routes, stand in for extraction until
# the level is routed. The platform has one set of layer values, so the same file serves
# both corners. The clock wires take the layer that the level's own tree stage estimates them
# on, since the platform's average made run 28's top flops 90 ps later than its tree stage.
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
}
if {[info exists ::env(GLOBAL_ROUTES)] && $::env(GLOBAL_ROUTES)} {
  estimate_parasitics -global_routing -spef_file $::env(SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
