source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND CONSTRAINTS
# The placed top with the lanes and the FIFOs as macros, timed as it is signed off (slow corner,
# 5% derates, setup uncertainty) in the mode under report, with ideal clocks.
set mode $::env(REPORT_MODE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/empoli_pcs.$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing_$mode.rpt w]

# SIZE
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
puts $report [format "cells %d (no taps, no macros), cell area %.1f um2" $cells $area]

# SUMMARY
set slow [sta::find_scene slow]
puts $report [format "mode %s, slow corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps before repair" \
  $mode [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
close $report

# WORST ENDPOINTS AND PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $::env(REPORTS_DIR)/3_place_timing_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/3_place_paths_$mode.rpt
puts [exec cat $::env(REPORTS_DIR)/3_place_timing_$mode.rpt]

# NETLIST FOR THE VT CENSUS
if { $mode eq "func" } {
  write_verilog $::env(RESULTS_DIR)/3_place.v
}
