source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND FUNCTIONAL CONSTRAINTS
# The routed lane at both corners with its extracted parasitics, in the functional mode as it
# is signed off, with the clock tree built.
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/pcs_lane.func.sdc
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/6_route_timing.rpt w]

# SUMMARY
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup WNS %6.1f ps, TNS %7.1f ps; hold WNS %6.1f ps, TNS %7.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts $report [format "cells %d (no taps, fill, decap or macros), cell area %.1f um2" $cells $area]
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 15 -format end >> $::env(REPORTS_DIR)/6_route_timing.rpt
report_checks -path_delay min -group_path_count 15 -format end >> $::env(REPORTS_DIR)/6_route_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_route_timing.rpt
report_clock_skew -setup >> $::env(REPORTS_DIR)/6_route_timing.rpt
puts [exec cat $::env(REPORTS_DIR)/6_route_timing.rpt]
