# CORNER
# Each corner's view is written in a session of its own: with several loaded, the fast view would
# get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if { ![string match */pcs_lane_* $lib] } {
    read_liberty -corner $corner $lib
  }
}

# PLACED LANE
read_db $::env(LANE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
# The lane flow's view constraints, the lane clock alone, as for its routed views
read_sdc $::env(PROJECT_ROOT)/flow/pcs_lane/views.sdc

# VIEWS
write_timing_model -library_name pcs_lane_$corner $views/pcs_lane_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/pcs_lane.lef
}
puts "Lane views: $views/pcs_lane_$corner.lib from $::env(LANE_ODB)"
