# CORNER
# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(PROJECT_ROOT)/flow/common/liberty_note.tcl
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

# REGISTER CLOCK ARRIVAL
# The mean late arrival at the lane's flops, which the top's tree balances against the top's own.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if { [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
  incr count
}
if { $count == 0 } {
  utl::error FLW 960 "No register clock pin found in the lane."
}
set latency_file [open $views/pcs_lane_$corner.latency w]
puts $latency_file [format "%.1f" [expr { $total / $count }]]
close $latency_file
puts [format "Views: mean register clock arrival %.1f ps over %d flops at $corner" [expr { $total / $count }] $count]

# VIEWS
write_timing_model -library_name pcs_lane_$corner $views/pcs_lane_$corner.lib
note_register_file_estimate $views/pcs_lane_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/pcs_lane.lef
}
