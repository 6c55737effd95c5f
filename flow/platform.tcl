set platform $::env(FLOW_HOME)/platforms/asap7

# the first flavour gives the flops, ties and clock buffers
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# standard cells of one corner (SS, TT or FF), sequential cells first
proc cell_libs {corner} {
  global platform flavours flavour_names
  set dir $platform/lib/NLDM
  set libs {}
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and later swap to SDFH.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

set tie_high [list TIEHIx1_ASAP7_75t_[lindex $flavours 0] H]
set tie_low [list TIELOx1_ASAP7_75t_[lindex $flavours 0] L]
set tap_master TAPCELL_ASAP7_75t_[lindex $flavours 0]
set site asap7sc7p5t
