# Relink: the top's repaired database against its partitions' abstracts as they stand in
# BLOCKS_DIR now. A partition whose ECO stage ran after the top took its views keeps its size
# and pins, so the top's placement and routing stand, but its abstract differs where the ECO
# changed cells (the implant and threshold-voltage obstructions). The step writes the top as
# DEF, reads it again with the current abstracts, and stops if any partition's size or pin
# differs from the abstract that the top was built on. With unchanged abstracts it writes the
# same design again.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(LEVEL_CFG)
set out $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# size, and each pin's direction and shapes, of every partition master
proc pin_table {} {
  set table {}
  foreach master $::partition_masters {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "relink: no master $master"
    }
    dict set table $master size [list [$cell getWidth] [$cell getHeight]]
    foreach term [$cell getMTerms] {
      set boxes {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set table $master pin [$term getName] [list [$term getIoType] [lsort $boxes]]
    }
  }
  return $table
}

if {![info exists ::env(RELINK_READ)]} {
  read_db $out/eco.odb
  set channel [open $out/relink_pins.txt w]
  puts $channel [pin_table]
  close $channel
  write_def $out/relink.def
  exec env RELINK_READ=1 openroad -no_init -exit $::env(FLOW_DIR)/top/relink.tcl >@ stdout 2>@ stderr
  exit
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/relink.def
set channel [open $out/relink_pins.txt]
set before [read $channel]
close $channel
set now [pin_table]
set differences 0
foreach master $partition_masters {
  foreach key {size pin} {
    set old [dict get $before $master $key]
    set new [dict get $now $master $key]
    if {$key eq "size"} {
      if {$old ne $new} {
        puts "relink: $master is $new now, the top was built on $old"
        incr differences
      }
      continue
    }
    foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
      if {![dict exists $old $name] || ![dict exists $new $name] || [dict get $old $name] ne [dict get $new $name]} {
        puts "relink: pin $name of $master differs from the abstract that the top was built on"
        incr differences
      }
    }
  }
}
if {$differences} {
  error "relink: $differences differences in the partitions' sizes and pins; the top must be built again on the new abstracts"
}
puts "relink: every partition's size and pins as the top was built"

# DEF carries the connections but not the rules that connect cells added later, such as fill
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out/relink.odb
