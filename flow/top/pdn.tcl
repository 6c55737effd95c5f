source $::env(FLOW_DIR)/open.tcl

read_db $out/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails in the channels rise on M5 straps, which stop at the partitions, to the M8 and M9 mesh
# over the whole block.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Via arrays above M5 take the V8 pitch, because pdngen's default arrays break the spacing
# rules of V6 and V8. A stack from an M5 strap to an M8 strap fills the 0.6 um of the M8
# strap with four rows of cuts, and its M6 pads stay under M6's limit of 0.64 um (M6.W.2;
# run 12's 1.6 um straps gave pads 1.536 um tall). Run 13 cut such stacks to four rows under
# 1.6 um straps every 10.8 um, and the flow partition's centre then dropped 4.88% (VDD) and
# 11.21% (VSS) in sign-off's IR analysis, most of it in the single column of V5 cuts on each
# 0.12 um M5 supply pin and along those pins.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the partitions' M5 straps are their supply pins, met by the M8 straps that cross them
define_pdn_grid -name partitions -voltage_domains Core -macro -cells $partition_masters \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
