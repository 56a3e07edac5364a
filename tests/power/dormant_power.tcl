# LIBRARIES
# One corner of the run-time kit copy, both threshold voltages, and the register file's view.
set liberty_dir $::env(POWER_LIBERTY_DIR)
set corner $::env(POWER_CORNER)
foreach vt {R L} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]
    if { [llength $found] != 1 } {
      error "expected one ${group} ${vt}VT $corner library in $liberty_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $liberty_dir/fakeregfile_128x64_${corner}.lib

# NETLISTS
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design empoli_pcs
set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
if { [llength $lanes] != 4 } {
  error "the top holds [llength $lanes] of the four lane instances"
}

# CONSTRAINTS
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(POWER_LANE_SPEF)
}
read_spef $::env(POWER_TOP_SPEF)
report_parasitic_annotation

# ACTIVITY
set results $::env(POWER_RESULTS)
read_vcd -scope $::env(POWER_VCD_SCOPE) $::env(POWER_VCD)
report_activity_annotation -report_annotated -report_unannotated > $results/annotation.txt

# POWER
report_power -digits 6 > $results/power.rpt
report_power -digits 6 -format json > $results/power.json

# LEVELS
# The standard cells of the four lanes, summed over their leaf instances; the top's share is the
# rest of the report. The lanes' register files are macros and stay out, as in the report's total.
set levels [open $results/levels.tsv w]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set sums {0.0 0.0 0.0 0.0}
  set cells 0
  foreach cell [get_cells $lane/*] {
    if { [get_property $cell is_hierarchical] || [string match fakeregfile* [get_property $cell ref_name]] } {
      continue
    }
    set power [sta::instance_power [sta::find_instance [get_full_name $cell]] [sta::cmd_scene]]
    set sums [lmap sum $sums value [lrange $power 0 3] { expr { $sum + $value } }]
    incr cells
  }
  puts $levels [join [concat [list $lane $cells] $sums] \t]
}
close $levels

# CLOCK CELLS
set scene [sta::cmd_scene]
set listing [open $::env(POWER_CLOCK_CELLS)]
set table [open $results/clock_cells.tsv w]
while { [gets $listing line] >= 0 } {
  lassign [split $line \t] name clock place
  set instance [sta::find_instance $name]
  if { $instance == "NULL" || $instance == "" } {
    error "clock cell $name is not in the linked design"
  }
  puts $table [join [concat [list $name $clock $place] [sta::instance_power $instance $scene]] \t]
}
close $listing
close $table
