read_db $::env(ODB)

# the partition's SRAMs left out, as if the outline had been sized without them
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed macros"

write_db $::env(OUT)
