# DEVELOPMENT TOP
# Until the top has a sign-off run, its netlist comes from a placed database and its parasitics
# from placement estimates. The kit has one set of wire values, so SS and FF share them.
set platform $::env(PLATFORM_DIR)
set output $::env(FLAT_DEV_TOP)
file mkdir $output/layout $output/parasitics

foreach vt {RVT LVT} {
  foreach name {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
      SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64_SS.lib
read_db $::env(FLAT_DEV_ODB)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $output/parasitics/SS.spef
file copy -force $output/parasitics/SS.spef $output/parasitics/FF.spef
write_verilog $output/layout/final.v
