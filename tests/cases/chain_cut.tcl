read_db $::env(ODB)

# the first flop of the top's chain loses its scan input
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[15\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    puts "cut scan_in\[15\] from [[$iterm getInst] getName]"
    $iterm disconnect
  }
}

write_db $::env(OUT)
