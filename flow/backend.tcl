# clock tree and hold repair
set clock_root_buffer BUFx12f_ASAP7_75t_[lindex $flavours 0]
set clock_buffers [list BUFx4_ASAP7_75t_[lindex $flavours 0] BUFx8_ASAP7_75t_[lindex $flavours 0] BUFx12f_ASAP7_75t_[lindex $flavours 0]]
set hold_cells {HB*xp67_ASAP7_75t_*}
set hold_margin 10
set clock_slew 60
# um from its buffer beyond which a register's clock pin moves to a nearer buffer
set clock_sink_distance 25

# filler cells, the widest first, in every flavour, since a gap takes the flavour of its
# neighbours
set filler_masters {}
foreach flavour $flavours {
  foreach width {10 6 4 2 1} {
    lappend filler_masters DECAPx${width}_ASAP7_75t_$flavour
  }
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ECO on the routed database, against extracted parasitics
set eco_setup_margin 10
set eco_hold_margin 5
# percent of the slew and capacitance limits kept free
set eco_electrical_margin 10
