source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND FUNCTIONAL CONSTRAINTS
# The placed lane with its scan flops and clock gates, timed in the functional mode as it is
# signed off: slow corner, 5% derates, setup uncertainty, ideal clock.
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/pcs_lane.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]

# SUMMARY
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
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner" $wns $tns]
puts $report [format "cells %d (no taps, no macros), cell area %.1f um2" $cells $area]
puts $report ""

# WORST PATHS
# One line for each endpoint: slack, logic depth (cells between the launching register or port
# and the endpoint, and how many of them are buffers or inverters), start and end. A path lists
# its pins from the endpoint back to its source, which is the clock port for a register.
proc report_paths {report title paths} {
  puts $report $title
  puts $report [format "%8s %6s %5s  %-56s %s" slack depth bufs startpoint endpoint]
  foreach path_end $paths {
    set pins [[$path_end path] pins]
    if { [sta::is_clock_src [lindex $pins end]] } {
      set pins [lrange $pins 0 end-1]
    }
    set start [lindex $pins end]
    set launch [expr { [$start is_top_level_port] ? "" : [$start instance] }]
    set depth 0
    set buffers 0
    foreach pin $pins {
      if { ![$pin is_driver] || [$pin is_top_level_port] || [$pin instance] eq $launch } {
        continue
      }
      incr depth
      set cell [[$pin instance] liberty_cell]
      if { [$cell is_buffer] || [$cell is_inverter] } {
        incr buffers
      }
    }
    puts $report [format "%8.1f %6d %5d  %-56s %s" [sta::time_sta_ui [$path_end slack]] $depth \
      $buffers [get_full_name $start] [get_full_name [lindex $pins 0]]]
  }
  puts $report ""
}

report_paths $report "All endpoints" [find_timing_paths -path_delay max \
  -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
report_paths $report "Register to register (register files included)" [find_timing_paths \
  -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
close $report

# FULL PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/3_place_paths.rpt
puts [exec cat $::env(REPORTS_DIR)/3_place_timing.rpt]
