source $::env(FLOW_DIR)/open.tcl

read_db $out/scan.odb
read_flow_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are also the partition's supply pins
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# Stacks from the rails to the wide straps are kept to three cuts across, as under a 0.12 um
# strap, because full-width M3 pads at every rail blocked a tenth of M3 and left 1,280
# global-route overflows in the flow partition (run 15 trial).
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# The macros' supply pins are M4 bars 0.096 um tall, reached from the M5 straps that cross
# them. Across a 0.312 um strap pdngen's own via has five cuts and an M4 pad as tall as the
# bar, an even multiple of M4's minimum width (M4.W.3), which stands alone at the top where
# the register files' cells are empty: 1,543 markers in run 16's top sign-off. Held to three
# cuts, as the rail stacks are, the via's M4 pad is 0.162 by 0.024 um (pdngen trial on run
# 16's queue partition).
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5} -max_columns 3

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
stage_report pdn
