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

# CLOCK TREE PATHS
# write_timing_model picks a clock port's earliest and latest sink by latency, which for a lane is
# its clock pin's arrival plus the lane's own tree, but writes the pin's arrival alone. In the slow
# view of release-1 the maximum rising arc of clk_lane was lane 3's pin, 230.2 ps, below the minimum
# of 379.2 ps, and on top-eco-4's layout the fast view's minimum was a lane's pin, 117.3 ps against
# 239.8. The four arcs of each clock port are written again here from every sink, each lane pin
# with the lane view's clock tree path added. Where a register is the extreme sink, the figures
# equal the tool's.
proc liberty_tree_paths { text pin } {
  set paths {}
  if { ![regexp -indices "pin\\(\"?$pin\"?\\) \\u007b" $text found] } {
    utl::error FLW 977 "No pin $pin in a timing view."
  }
  set rest [string range $text [lindex $found 1] end]
  foreach bound {min max} {
    if { ![regexp "timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\u007b\\s*values\\(\"(\[-0-9.e\]+)\"\\);\\s*\\u007d\\s*cell_fall\\(scalar\\) \\u007b\\s*values\\(\"(\[-0-9.e\]+)\"\\);" \
           $rest -> rise fall] } {
      utl::error FLW 978 "No ${bound}_clock_tree_path arcs on pin $pin in a timing view."
    }
    dict set paths $bound [list $rise $fall]
  }
  return $paths
}
set channel [open $lane_library]
set lane_paths [liberty_tree_paths [read $channel] clk]
close $channel

set channel [open $views/empoli_pcs_$corner.lib]
set model [read $channel]
close $channel
foreach clock {clk_lane clk_fabric} {
  # A falling edge's arrival counts from the waveform's fall at half the period.
  set edge_time [dict create rise 0.0 fall [expr { [get_property [get_clocks $clock] period] / 2.0 }]]
  set bounds [dict create min {{} {}} max {{} {}}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set lane [expr { [get_property [get_cells -of_objects $pin] ref_name] eq "pcs_lane" }]
    foreach bound {min max} {
      set values {}
      foreach edge {rise fall} inside [dict get $lane_paths $bound] {
        set arrival [expr { [get_property $pin arrival_${bound}_$edge] - [dict get $edge_time $edge] }]
        lappend values [expr { $lane ? $arrival + $inside : $arrival }]
      }
      lassign [dict get $bounds $bound] rise fall
      lassign $values pin_rise pin_fall
      if { $bound eq "min" } {
        set rise [expr { $rise eq "" ? $pin_rise : min($rise, $pin_rise) }]
        set fall [expr { $fall eq "" ? $pin_fall : min($fall, $pin_fall) }]
      } else {
        set rise [expr { $rise eq "" ? $pin_rise : max($rise, $pin_rise) }]
        set fall [expr { $fall eq "" ? $pin_fall : max($fall, $pin_fall) }]
      }
      dict set bounds $bound [list $rise $fall]
    }
  }
  set written [liberty_tree_paths $model $clock]
  regexp -indices "pin\\(\"?$clock\"?\\) \\u007b" $model found
  set head [string range $model 0 [lindex $found 1]]
  set rest [string range $model [expr { [lindex $found 1] + 1 }] end]
  foreach bound {min max} {
    lassign [dict get $bounds $bound] rise fall
    set pattern "(timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\u007b\\s*values\\(\")\[-0-9.e\]+(\"\\);\\s*\\u007d\\s*cell_fall\\(scalar\\) \\u007b\\s*values\\(\")\[-0-9.e\]+(\"\\);)"
    regsub $pattern $rest [format "\\1%.5f\\2%.5f\\3" $rise $fall] rest
    puts [format "Views: $clock ${bound}_clock_tree_path rise %.1f fall %.1f ps (written %.1f and %.1f)" \
      $rise $fall {*}[dict get $written $bound]]
  }
  set model $head$rest
}
set channel [open $views/empoli_pcs_$corner.lib w]
puts -nonewline $channel $model
close $channel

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
