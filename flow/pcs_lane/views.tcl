# CORNER
# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# ROUTED LANE
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(PROJECT_ROOT)/flow/pcs_lane/views.sdc
set_propagated_clock [all_clocks]

# The insertion delay stays in the arcs, so that the top balances its tree against it.
set_clock_latency -source 0 [all_clocks]
report_clock_latency

# VIEWS
write_timing_model -library_name pcs_lane_$corner $views/pcs_lane_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/pcs_lane.lef
}
