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

# Wires estimated from placement stand in for extraction until the level is routed. The
# platform has one set of layer values, so the same file serves both corners.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
