# CORNER
# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(TOP_VIEWS)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(PROJECT_ROOT)/flow/common/liberty_note.tcl
define_corners $corner
set libraries $::env([string toupper $corner]_LIB_FILES)
set lane_library $::env(LANE_VIEWS)/pcs_lane_$corner.lib
if { [lsearch -exact $libraries $lane_library] < 0 } {
  lappend libraries $lane_library
}
foreach lib $libraries {
  read_liberty -corner $corner $lib
}

# TOP AFTER ITS ECO
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(PROJECT_ROOT)/flow/empoli_pcs/views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_latency

# REGISTER CLOCK ARRIVAL
# The mean late arrival at the top's own flops for each clock. The lanes' flops stand behind their
# clock pins and are balanced to the same mean.
set latency_file [open $views/empoli_pcs_$corner.latency w]
foreach clock {clk_lane clk_fabric} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { $master in {pcs_lane fakeregfile_128x64} } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 971 "No register clock pin of $clock found in the top."
  }
  puts $latency_file [format "%s %.1f" $clock [expr { $total / $count }]]
  puts [format "Views: mean $clock arrival %.1f ps over %d flops at $corner" [expr { $total / $count }] $count]
}
close $latency_file

# VIEWS
write_timing_model -library_name empoli_pcs_$corner $views/empoli_pcs_$corner.lib
note_register_file_estimate $views/empoli_pcs_$corner.lib

# ABSTRACT
# The chip's bumps land on the M9 straps. The grid's other layers also end in pin shapes on the
# die's edges, which the abstract leaves out, so that the chip takes its supply at M9 alone.
if { $corner eq "slow" } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "M9" } {
          odb::dbBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/empoli_pcs.lef
}
