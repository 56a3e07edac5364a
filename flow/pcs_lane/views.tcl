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

# LATEST CLOCK PIN
# How far the lane's latest clock pin, a register's or a register file's, lies after its register
# mean. The top's tree keeps the FIFOs' clocks within the skew window of that pin.
set latest 0.0
foreach pin [all_registers -clock_pins] {
  set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
}
set latest_file [open $views/pcs_lane_$corner.latest w]
puts $latest_file [format "%.1f" [expr { $latest - $total / $count }]]
close $latest_file

# VIEWS
write_timing_model -library_name pcs_lane_$corner $views/pcs_lane_$corner.lib
note_register_file_estimate $views/pcs_lane_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/pcs_lane.lef
}

# REGISTER CLOCK ARRIVAL AGAINST PIN SLEW
# The top drives each lane's clock pin with about 60 ps of slew at the slow corner and 30 ps at
# the fast one, which adds up to 15 ps inside the lane, and flat timing takes every register midway
# between its early and late arrival. The top's balance therefore looks its lanes up in this
# table: the mean midpoint arrival with the top's derates, for a range of pin slews.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set table_file [open $views/pcs_lane_$corner.latency_slew w]
foreach slew {0 10 20 30 40 50 60 70 80 100} {
  set_input_transition $slew [get_ports clk]
  set total 0.0
  foreach pin [all_registers -clock_pins] {
    if { ![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
      set total [expr { $total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
    }
  }
  puts $table_file [format "%d %.1f" $slew [expr { $total / $count }]]
}
close $table_file
