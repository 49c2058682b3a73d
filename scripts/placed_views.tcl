set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

# LIBRARIES
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a
    asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeregfile_32x46 fakeram7_2048x39} {
  read_lef $platform/lef/$lef.lef
}
if {[info exists ::env(VIEW_BLOCK_LEFS)]} {
  foreach lef $::env(VIEW_BLOCK_LEFS) {
    read_lef $lef
  }
}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
read_def $::env(VIEW_DEF)
source $platform/setRC.tcl

# VIEWS
# The same folders as the sign-off run's, so the flat timing reads either.
set out $::env(VIEW_OUT)
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/layout/final.v

# ASAP7 has one set of wire RC, so both corners get the same estimate.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
