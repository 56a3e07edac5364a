# LIBRARIES
set liberty_dir $::env(POWER_LIBERTY_DIR)
foreach vt {R L} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $liberty_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*] 0]
  }
}
read_liberty $liberty_dir/fakeregfile_128x64_TT.lib

# PLACED TOP
read_db $::env(POWER_TOP_PLACEMENT)
read_sdc $::env(POWER_SDC)
write_verilog $::env(POWER_TOP_NETLIST)

# WIRE ESTIMATE
# Development stand-in for extracted top parasitics, from the placement and the platform's
# layer values. It holds no clock tree.
source $::env(POWER_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(POWER_TOP_SPEF)
