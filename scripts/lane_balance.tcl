# INPUTS
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
proc setting { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
fconfigure stdout -buffering line
set top_folder [setting LANE_BALANCE_TOP build/signoff/empoli_pcs]
set views [setting LANE_BALANCE_VIEWS build/pcs_lane/views]
set sdc [setting LANE_BALANCE_SDC constraints/empoli_pcs.func.sdc]
set corner [setting LANE_BALANCE_CORNER ""]
set limit 30.0
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
if { $corner ni {SS FF} } {
  puts "FAIL LANE_BALANCE_CORNER must be SS or FF, not '$corner'"
  exit 1
}
set role [dict get {SS slow FF fast} $corner]

set library_folder build/platform/asap7_noslvt/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $library_folder/asap7sc7p5t_[format $name $vt $corner]
  }
}
lappend libraries $library_folder/fakeregfile_128x64_$corner.lib $views/pcs_lane_$role.lib
set netlist $top_folder/layout/final.v
set parasitics $top_folder/parasitics/$corner.spef
set table_file $views/pcs_lane_$role.latency_slew
set missing 0
foreach file [concat $libraries [list $netlist $parasitics $sdc $table_file]] {
  if { ![file readable $file] } {
    puts "FAIL missing input $file"
    incr missing
  }
}
if { $missing } {
  exit 1
}

# LANE ARRIVAL TABLE
set table {}
set channel [open $table_file]
foreach line [split [string trim [read $channel]] \n] {
  if { [llength $line] != 2 || ![string is double -strict [lindex $line 0]]
       || ![string is double -strict [lindex $line 1]] } {
    puts "FAIL line not understood in $table_file: $line"
    exit 1
  }
  lappend table $line
}
close $channel
set table [lsort -real -index 0 $table]
if { [llength $table] < 2 } {
  puts "FAIL $table_file holds fewer than two slews"
  exit 1
}

# Linear between the two nearest slews. A slew outside the table is an error, since the lane's
# arrival is not linear in it.
proc lane_arrival { slew } {
  foreach lower [lrange $::table 0 end-1] upper [lrange $::table 1 end] {
    lassign $lower low_slew low_arrival
    lassign $upper high_slew high_arrival
    if { $slew >= $low_slew && $slew <= $high_slew } {
      return [expr { $low_arrival + ($slew - $low_slew) / ($high_slew - $low_slew) * ($high_arrival - $low_arrival) }]
    }
  }
  return ""
}

# TOP WITH THE LANES' VIEWS
suppress_msg 1212
sta::set_thread_count [setting LANE_BALANCE_THREADS 1]
foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF
read_verilog $netlist
if { ![link_design empoli_pcs] } {
  puts "FAIL link_design"
  exit 1
}
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# TOP REGISTERS
# The clk_lane register clock pins of the top as flat timing takes them: no clock gate, no
# register file, no lane, each midway between its early and late arrival.
set gates {}
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if { $cell in {pcs_lane fakeregfile_128x64} } {
    continue
  }
  if { ![dict exists $gates $cell] } {
    dict set gates $cell 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        dict set gates $cell 1
      }
    }
  }
  if { [dict get $gates $cell] } {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if { "clk_lane" ni $clocks } {
    continue
  }
  set total [expr { $total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
  incr count
}
if { $count == 0 } {
  puts "FAIL no clk_lane register in the top"
  exit 1
}
set top_mean [expr { $total / $count }]
puts [format "top registers: %d, mean arrival %.1f ps at %s" $count $top_mean $corner]

# LANES
set problems {}
foreach lane $lanes {
  set pin [get_pins -quiet $lane/clk]
  if { $pin eq "" } {
    lappend problems "no clock pin on $lane"
    continue
  }
  set pin_arrival [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
  set slew [get_property $pin slew_max_rise]
  set inside [lane_arrival $slew]
  if { $inside eq "" } {
    lappend problems [format "%s pin slew %.1f ps outside the table" $lane $slew]
    continue
  }
  set registers [expr { $pin_arrival + $inside }]
  set offset [expr { $registers - $top_mean }]
  puts [format "BALANCE %s %s pin %.1f slew %.1f lane %.1f registers %.1f top %.1f offset %+.1f" \
    $lane $corner $pin_arrival $slew $inside $registers $top_mean $offset]
  if { abs($offset) > $limit } {
    lappend problems [format "%s %+.1f ps from the top's registers" $lane $offset]
  }
}
if { [llength $problems] } {
  puts "FAIL lane balance at $corner: [join $problems {, }] (limit $limit ps)"
  exit 1
}
puts "PASS lane balance at $corner (limit $limit ps)"
exit 0
