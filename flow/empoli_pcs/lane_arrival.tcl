source $::env(PROJECT_ROOT)/flow/common/clock_groups.tcl

# A lane's registers are clocked at its clock pin's arrival plus the lane's mean register arrival
# for the pin's slew, which the lane's views give for each corner, midway between early and late
# with the derates. With both corners loaded, a pin's late arrival and slew are the slow corner's
# and its early ones the fast corner's. Every cell and net is derated by 5%, so the midpoint at
# the slow corner is the late arrival over 1.05, and at the fast corner the early one over 0.95.

proc lane_table { corner } {
  set file_name $::env(LANE_VIEWS)/pcs_lane_$corner.latency_slew
  if { ![file exists $file_name] } {
    utl::error FLW 970 "$file_name is missing: write the lane's views again."
  }
  set table {}
  set channel [open $file_name]
  foreach line [split [string trim [read $channel]] "\n"] {
    if { ![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $line -> slew arrival] } {
      utl::error FLW 971 "Line not understood in $file_name: $line"
    }
    lappend table [list $slew $arrival]
  }
  close $channel
  return [lsort -real -index 0 $table]
}
set ::lane_tables [dict create slow [lane_table slow] fast [lane_table fast]]

proc lane_inside { corner slew } {
  set table [dict get $::lane_tables $corner]
  foreach lower [lrange $table 0 end-1] upper [lrange $table 1 end] {
    lassign $lower low_slew low_arrival
    lassign $upper high_slew high_arrival
    if { $slew >= $low_slew && $slew <= $high_slew } {
      return [expr { $low_arrival + ($slew - $low_slew) / ($high_slew - $low_slew) * ($high_arrival - $low_arrival) }]
    }
  }
  utl::error FLW 972 [format "Lane clock pin slew %.1f ps lies outside the views' table at the $corner corner." $slew]
}

# Register arrival of a lane at the slow and the fast corner
proc lane_arrival { lane } {
  set pin [get_pins $lane/clk]
  set slow [expr { [get_property $pin arrival_max_rise] / 1.05 + [lane_inside slow [get_property $pin slew_max_rise]] }]
  set fast [expr { [get_property $pin arrival_min_rise] / 0.95 + [lane_inside fast [get_property $pin slew_min_rise]] }]
  return [list $slow $fast]
}

# EARLY AND LATE AT ONE CORNER
# Late and early arrivals lie 16 to 18% apart at the top's registers, not the derates' 10.5%, so
# dividing by the derate misplaces the midpoint: on release-7 the top's register mean came out at
# 485.0 ps at SS by the late arrival over 1.05, where flat timing's midpoint was 471.2 ps. The ECO
# therefore reads both arrivals at each corner, as flat timing does. With both corners loaded only
# report_arrival gives them by corner.
proc scene_arrival { pin scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  set early ""
  set late ""
  foreach line [split $text "\n"] {
    if { [regexp {^\(clk_lane \^\) r ([0-9.]+):([0-9.]+)} $line -> line_early line_late] } {
      set early [expr { $early eq "" ? $line_early : min($early, $line_early) }]
      set late [expr { $late eq "" ? $line_late : max($late, $line_late) }]
    }
  }
  if { $early eq "" } {
    utl::error FLW 990 "No rising clk_lane arrival at [get_full_name $pin] in the $scene corner: $text"
  }
  return [list $early $late]
}

proc scene_midpoint { pin scene } {
  lassign [scene_arrival $pin $scene] early late
  return [expr { ($early + $late) / 2.0 }]
}

# Mean midpoint arrival of the given clock pins at the slow and the fast corner
proc register_midpoint { pins } {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr { $slow + [scene_midpoint $pin slow] }]
    set fast [expr { $fast + [scene_midpoint $pin fast] }]
  }
  return [list [expr { $slow / [llength $pins] }] [expr { $fast / [llength $pins] }]]
}

# A lane's register midpoint at the slow and the fast corner, from its clock pin's midpoint
proc lane_midpoint { lane } {
  set pin [get_pins $lane/clk]
  set slow [expr { [scene_midpoint $pin slow] + [lane_inside slow [get_property $pin slew_max_rise]] }]
  set fast [expr { [scene_midpoint $pin fast] + [lane_inside fast [get_property $pin slew_min_rise]] }]
  return [list $slow $fast]
}

# The top's own clk_lane registers, without the lanes and the FIFOs
proc top_register_pins { } {
  set pins {}
  foreach pin [all_registers -clock clk_lane -clock_pins] {
    if { ![regexp {^(pcs_lane|fakeregfile)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# How far a lane's latest clock pin lies after its register mean at the slow corner, from its views
proc lane_latest_offset { } {
  set file_name $::env(LANE_VIEWS)/pcs_lane_slow.latest
  if { ![file exists $file_name] } {
    utl::error FLW 979 "$file_name is missing: write the lane's views again."
  }
  set channel [open $file_name]
  set text [string trim [read $channel]]
  close $channel
  if { ![string is double -strict $text] } {
    utl::error FLW 981 "Line not understood in $file_name: $text"
  }
  return $text
}
