read_db $::env(ODB)

# every logic cell that has an SLVT twin takes it
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"

write_db $::env(OUT)
