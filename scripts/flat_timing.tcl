# INPUT FOLDERS
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set lane_folder [expr { [info exists ::env(FLAT_LANE)] ? $::env(FLAT_LANE) : "build/signoff/pcs_lane" }]
set top_folder [expr { [info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "build/signoff/empoli_pcs" }]
set output [expr { [info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build/flat" }]
set constraints [expr { [info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints" }]

# LIMITS
# The specification's 100 ps of skew and 30 ps between a lane and the top unless set, and no
# hold margin; a release can hold the design to tighter targets.
set skew_limit [expr { [info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 100.0 }]
set lane_limit [expr { [info exists ::env(FLAT_LANE_LIMIT)] ? $::env(FLAT_LANE_LIMIT) : 30.0 }]
set hold_limit [expr { [info exists ::env(FLAT_HOLD_MIN)] ? $::env(FLAT_HOLD_MIN) : 0.0 }]

# SESSIONS
# Each mode and corner is timed in a session of its own, as at sign-off, so that no corner's
# views or parasitics reach another. The sessions print CHECK lines, which are gathered here.
if { ![info exists ::env(FLAT_MODE)] } {
  file mkdir $output
  set results {}
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set expected [list "timing $mode $corner"]
      if { $mode eq "func" } {
        lappend expected "skew $mode $corner"
      }
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log [open $output/${mode}_$corner.log w]
      set start [clock seconds]
      set session [open "|[list [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] 2>@1]" r]
      while { [gets $session line] >= 0 } {
        puts $line
        puts $log $line
        if { [regexp {^CHECK (\w+ \w+ \w+) (PASS|FAIL) (.*)$} $line -> name verdict detail] } {
          dict set results $name [list $verdict $detail]
        }
      }
      set crashed [catch { close $session }]
      close $log
      set minutes [expr { ([clock seconds] - $start) / 60.0 }]
      foreach name $expected {
        if { ![dict exists $results $name] } {
          dict set results $name [list FAIL "no result from the session, see $output/${mode}_$corner.log"]
        } elseif { $crashed && [lindex [dict get $results $name] 0] eq "PASS" } {
          dict set results $name [list FAIL "the session ended with an error, see $output/${mode}_$corner.log"]
        }
        dict lappend results $name [format "%.1f min" $minutes]
      }
    }
  }

  # SUMMARY
  set passed 0
  set failed 0
  puts ""
  dict for {name result} $results {
    lassign $result verdict detail minutes
    puts [format "%-18s %s  %s (session %s)" $name $verdict $detail $minutes]
    if { $verdict eq "PASS" } {
      incr passed
    } else {
      incr failed
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

fconfigure stdout -buffering line
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set problems {}
puts "== flat timing, mode $mode, corner $corner =="

# INPUTS
set library_folder build/platform/asap7_noslvt/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $library_folder/asap7sc7p5t_[format $name $vt $corner]
  }
}
lappend libraries $library_folder/fakeregfile_128x64_$corner.lib
set top_netlist $top_folder/layout/final.v
set lane_netlist $lane_folder/layout/final.v
set top_parasitics $top_folder/parasitics/$corner.spef
set lane_parasitics $lane_folder/parasitics/$corner.spef
set sdc $constraints/empoli_pcs.$mode.sdc
set missing {}
foreach file [concat $libraries [list $top_netlist $lane_netlist $top_parasitics $lane_parasitics $sdc]] {
  if { ![file readable $file] } {
    puts "FAIL missing input $file"
    lappend missing $file
  }
}
if { [llength $missing] } {
  puts "CHECK timing $mode $corner FAIL [llength $missing] missing inputs"
  if { $mode eq "func" } {
    puts "CHECK skew $mode $corner FAIL missing inputs"
  }
  exit 1
}

# LIBRARIES AND NETLISTS
# The kit's cell libraries repeat a harmless warning (timing group from an output port) per cell.
suppress_msg 1212
sta::set_thread_count 4
foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF
read_verilog $top_netlist
read_verilog $lane_netlist

# Physical-only cells (taps) have no timing view and link as black boxes. Any other black box
# or link message is an error.
sta::redirect_string_begin
set linked [catch { link_design empoli_pcs } message]
set link_text [sta::redirect_string_end]
if { $linked || $message == 0 } {
  lappend problems "link error"
  puts "FAIL link_design: $message"
}
set messages {}
foreach line [split $link_text \n] {
  if { $line ne "" && ![regexp {module TAPCELL_ASAP7_75t_[RL] not found\. Creating black box} $line] } {
    lappend messages $line
  }
}
if { [llength $messages] } {
  lappend problems "link messages"
  foreach line [lrange $messages 0 19] {
    puts "FAIL link: $line"
  }
  if { [llength $messages] > 20 } {
    puts "FAIL link: [expr { [llength $messages] - 20 }] more messages"
  }
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set cell [get_cells -quiet $lane]
  set children [llength [get_cells -quiet $lane/*]]
  if { $cell eq "" || [get_property $cell ref_name] ne "pcs_lane" || $children < 1000 } {
    lappend problems "$lane not linked"
    puts "FAIL $lane is not the routed pcs_lane netlist ($children cells inside)"
  }
}
puts "linked empoli_pcs: [llength [get_cells -hierarchical *]] instances"
if { [llength $problems] } {
  puts "CHECK timing $mode $corner FAIL [join [lsort -unique $problems] {, }]"
  if { $mode eq "func" } {
    puts "CHECK skew $mode $corner FAIL link errors"
  }
  exit 1
}

# PARASITICS
proc read_parasitics {file args} {
  global problems
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $file } message]
  set text [string trim [sta::redirect_string_end]]
  if { $failed || $text ne "" } {
    lappend problems "SPEF message"
    puts "FAIL read_spef $args $file: $message $text"
  }
}

read_parasitics $top_parasitics
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_parasitics $lane_parasitics -path $lane
}

# CONSTRAINTS
# The SDC places its port delays at the mean clock arrival, which needs propagated clocks.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
# A driver whose net has no load needs no parasitics (unused macro outputs, clock tree dummy
# loads, unconnected inputs). Every other net must be annotated.
set unannotated_bound 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated 0
set loaded {}
foreach line $annotation {
  set name [string trim $line]
  if { $name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    lappend problems "unparsed annotation report"
    puts "FAIL annotation report line not understood: $line"
    continue
  }
  incr unannotated
  set others [$pin connected_pin_iterator]
  while { [$others has_next] } {
    if { [[$others next] is_load] } {
      lappend loaded $name
      break
    }
  }
  $others finish
}
puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads (bound $unannotated_bound)"
if { [llength $loaded] > $unannotated_bound } {
  lappend problems "[llength $loaded] loaded nets unannotated"
  foreach name [lrange $loaded 0 19] {
    puts "FAIL unannotated loaded net at $name"
  }
}

# CONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [string trim [sta::redirect_string_end]]
if { $setup_text ne "" } {
  lappend problems "check_setup findings"
  set lines [split $setup_text \n]
  foreach line [lrange $lines 0 29] {
    puts "FAIL check_setup: $line"
  }
  if { [llength $lines] > 30 } {
    puts "FAIL check_setup: [expr { [llength $lines] - 30 }] more lines"
  }
}

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  set figure($check) [format "%.1f ps" $worst]
  puts [format "%s: worst slack %.1f ps, TNS %.1f ps, %d violating endpoints" $check $worst $total $violations]
  if { $worst < 0 } {
    lappend problems "negative $check slack"
  } elseif { $check eq "hold" && $worst < $hold_limit } {
    lappend problems [format "hold slack under %.1f ps" $hold_limit]
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# PARTITION CROSSINGS
set boundary [get_pins {u_lane0/* u_lane1/* u_lane2/* u_lane3/*}]
foreach {check side} {setup max hold min} {
  set paths [lrange [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack] 0 9]
  if { ![llength $paths] } {
    lappend problems "no $check path across a partition boundary"
    puts "FAIL no $check path crosses a partition boundary"
    continue
  }
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts "worst $check paths across a partition boundary:"
  foreach row [lsort -real -index 0 $rows] {
    puts [format "  %9.1f ps  %s -> %s" {*}$row]
  }
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1
}

if { [llength $problems] } {
  puts "CHECK timing $mode $corner FAIL setup $figure(setup), hold $figure(hold): [join [lsort -unique $problems] {, }]"
} else {
  puts "CHECK timing $mode $corner PASS setup $figure(setup), hold $figure(hold)"
}
if { $mode ne "func" } {
  exit [expr { [llength $problems] > 0 }]
}

# CLOCK SKEW
# Every clk_lane register and SRAM clock pin of the whole design, the lanes' included. Each
# pin's arrival is taken midway between its early and late arrival, so the derates do not
# count as skew. Clock gates are no sinks.
set skew_problems {}
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "name == wclk || name == rclk"]
}
set gates {}
set arrivals {}
set spread {}
set latest {}
set earliest {}
set count 0
foreach pin [lsort -unique $sinks] {
  set name [get_full_name $pin]
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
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
  set arrival [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
  set macro [expr { $cell eq "fakeregfile_128x64" }]
  incr count
  set partition [expr { [string first / [get_full_name $instance]] < 0 ? "top" : [lindex [split $name /] 0] }]
  if { !$macro } {
    dict lappend arrivals $partition $arrival
  }
  dict lappend spread $partition $arrival
  if { $latest eq "" || $arrival > [lindex $latest 0] } {
    set latest [list $arrival $name]
  }
  if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
    set earliest [list $arrival $name]
  }
}
if { $latest eq "" || ![dict exists $arrivals top] } {
  puts "CHECK skew $mode $corner FAIL no clk_lane register found"
  exit 1
}
set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
puts [format "clk_lane skew: %.1f ps over %d clock pins (target %.1f ps)" $skew $count $skew_limit]
puts [format "  latest   %.1f ps at %s" {*}$latest]
puts [format "  earliest %.1f ps at %s" {*}$earliest]
if { $skew > $skew_limit } {
  lappend skew_problems [format "skew over %.1f ps" $skew_limit]
}

set top_values [dict get $arrivals top]
set top_mean [expr { [tcl::mathop::+ {*}$top_values] / [llength $top_values] }]
set top_spread [expr { [tcl::mathfunc::max {*}[dict get $spread top]] - [tcl::mathfunc::min {*}[dict get $spread top]] }]
puts [format "top registers: %d, mean arrival %.1f ps, spread %.1f ps" [llength $top_values] $top_mean $top_spread]
set worst_offset 0.0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  if { ![dict exists $arrivals $lane] } {
    lappend skew_problems "no registers in $lane"
    puts "FAIL no clk_lane register found in $lane"
    continue
  }
  set values [dict get $arrivals $lane]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set offset [expr { $mean - $top_mean }]
  set lane_spread [expr { [tcl::mathfunc::max {*}[dict get $spread $lane]] - [tcl::mathfunc::min {*}[dict get $spread $lane]] }]
  puts [format "%s registers: %d, mean arrival %.1f ps, %+.1f ps against the top (limit %.1f ps), spread %.1f ps" \
    $lane [llength $values] $mean $offset $lane_limit $lane_spread]
  if { abs($offset) > abs($worst_offset) } {
    set worst_offset $offset
  }
  if { abs($offset) > $lane_limit } {
    lappend skew_problems [format "%s over %.1f ps" $lane $lane_limit]
  }
}

set figures [format "skew %.1f ps, lanes against top up to %+.1f ps" $skew $worst_offset]
if { [llength $skew_problems] } {
  puts "CHECK skew $mode $corner FAIL $figures: [join $skew_problems {, }]"
} else {
  puts "CHECK skew $mode $corner PASS $figures"
}
# The verdicts are in the CHECK lines; a non-zero exit is kept for a session that broke off.
exit 0
