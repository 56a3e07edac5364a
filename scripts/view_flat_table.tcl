# INPUT FOLDERS
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
proc setting { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set top_folder [setting VIEW_FLAT_TOP build/signoff/empoli_pcs]
set lane_folder [setting VIEW_FLAT_LANE build/signoff/pcs_lane]
set views [setting VIEW_FLAT_VIEWS build/pcs_lane/views]
set output [setting VIEW_FLAT_BUILD build/view_flat]
set sdc [setting VIEW_FLAT_SDC constraints/empoli_pcs.func.sdc]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# SESSIONS
# The top with the lanes' views (the views' scalar latency), the flat design and the lane balance
# script (the views' table against pin slew) are timed in sessions of their own, one corner each,
# at most two at a time on one thread each. The sessions print FIGURE or BALANCE lines.
if { ![info exists ::env(VIEW_FLAT_SESSION)] } {
  file mkdir $output
  set table_views [setting VIEW_FLAT_TABLE_VIEWS $views]
  set figures {}
  set failed {}
  set jobs {}
  foreach corner {SS FF} {
    lappend jobs [list top $corner] [list flat $corner] [list balance $corner]
  }
  while { [llength $jobs] } {
    set running {}
    foreach job [lrange $jobs 0 1] {
      lassign $job session corner
      if { $session eq "balance" } {
        set ::env(LANE_BALANCE_TOP) $top_folder
        set ::env(LANE_BALANCE_VIEWS) $table_views
        set ::env(LANE_BALANCE_SDC) $sdc
        set ::env(LANE_BALANCE_CORNER) $corner
        set script [file join [file dirname [info script]] lane_balance.tcl]
        unset -nocomplain ::env(VIEW_FLAT_SESSION)
      } else {
        set ::env(VIEW_FLAT_SESSION) $session
        set ::env(VIEW_FLAT_CORNER) $corner
        set script [info script]
      }
      set command [list [info nameofexecutable] -no_init -no_splash -exit $script]
      lappend running [list $session $corner [open "|$command 2>@1" r] [open $output/${session}_$corner.log w]]
    }
    unset -nocomplain ::env(VIEW_FLAT_SESSION)
    set jobs [lrange $jobs 2 end]
    foreach handles $running {
      lassign $handles session corner channel log
      set seen 0
      while { [gets $channel line] >= 0 } {
        puts $log $line
        if { [regexp {^FIGURE (\S+) (\S+) (\S+) (\S+)$} $line -> name lane kind value] } {
          dict set figures $corner $name $lane $kind $value
          incr seen
        } elseif { [regexp {^BALANCE (\S+) \S+ pin (\S+) slew \S+ lane (\S+) registers \S+ top (\S+)} $line -> \
            lane pin inside top] } {
          dict set figures $corner balance $lane [list $pin $inside $top]
          incr seen
        } elseif { [regexp {^FAIL } $line] } {
          puts "$session $corner: $line"
        }
      }
      close $log
      if { [catch { close $channel }] && $session ne "balance" || $seen == 0 } {
        lappend failed "$session $corner"
      }
    }
  }

  # TABLES
  # A lane's predicted register arrival is its clock pin's arrival in the top alone plus the
  # lane's own figure: the views' scalar latency, or the table entry at the pin's slew. Arrivals
  # are the midpoint of early and late, as in flat timing, and each is taken against the top's
  # register mean of its own session.
  set header [format "%-6s %-7s %8s %8s %9s %8s %8s %8s %9s %9s %9s" corner lane pin latency predicted \
    flat top_top top_flat predicted flat error]
  set units [format "%-6s %-7s %8s %8s %9s %8s %8s %8s %9s %9s %9s" "" "" ps ps ps ps ps ps "-top" "-top" ""]
  set report [open $output/table.txt w]
  set worst {}
  foreach variant {scalar table} {
    set title [dict get {scalar "views' scalar latency" table "views' table at the pin's slew"} $variant]
    foreach line [list "" "lane figure: $title" $header $units] {
      puts $line
      puts $report $line
    }
    dict set worst $variant 0.0
    foreach corner {SS FF} {
      foreach lane $lanes {
        if { [catch {
          if { $variant eq "scalar" } {
            set pin [dict get $figures $corner pin $lane mid]
            set latency [dict get $figures $corner latency $lane [dict get {SS slow FF fast} $corner]]
            set top_alone [dict get $figures $corner top_registers top mid]
          } else {
            lassign [dict get $figures $corner balance $lane] pin latency top_alone
          }
          set flat [dict get $figures $corner flat_registers $lane mid]
          set top_flat [dict get $figures $corner flat_top_registers top mid]
        }] } {
          lappend failed "$variant figures of $lane at $corner"
          continue
        }
        set predicted [expr { $pin + $latency }]
        set predicted_offset [expr { $predicted - $top_alone }]
        set flat_offset [expr { $flat - $top_flat }]
        set error [expr { $predicted_offset - $flat_offset }]
        set line [format "%-6s %-7s %8.1f %8.1f %9.1f %8.1f %8.1f %8.1f %+9.1f %+9.1f %+9.1f" $corner $lane $pin \
          $latency $predicted $flat $top_alone $top_flat $predicted_offset $flat_offset $error]
        puts $line
        puts $report $line
        if { abs($error) > abs([dict get $worst $variant]) } {
          dict set worst $variant $error
        }
      }
    }
  }
  close $report

  # VERDICT
  # The lane balance's figures must agree with flat timing within the limit.
  set limit [setting VIEW_FLAT_LIMIT 5.0]
  puts ""
  puts [format "scalar latency: worst error %+.1f ps" [dict get $worst scalar]]
  if { [llength $failed] } {
    puts "FAIL no figures from: [join [lsort -unique $failed] {, }]"
    exit 1
  }
  set error [dict get $worst table]
  if { abs($error) > $limit } {
    puts [format "FAIL lane balance against flat: worst error %+.1f ps (limit %.1f ps)" $error $limit]
    exit 1
  }
  puts [format "PASS lane balance against flat: worst error %+.1f ps (limit %.1f ps)" $error $limit]
  exit 0
}

fconfigure stdout -buffering line
set session $::env(VIEW_FLAT_SESSION)
set corners $::env(VIEW_FLAT_CORNER)
set roles {SS slow FF fast}

# INPUTS
# A session of the kind estimate reads a database of the top in OpenROAD, with placement
# parasitics as the clock tree stage sees them, or with the SPEF in VIEW_FLAT_SPEF. It takes one
# corner or both, as the flow's stages do.
set library_folder build/platform/asap7_noslvt/lib/NLDM
set inputs [list $sdc]
foreach corner $corners {
  set role [dict get $roles $corner]
  foreach vt {RVT LVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      dict lappend libraries $role $library_folder/asap7sc7p5t_[format $name $vt $corner]
    }
  }
  dict lappend libraries $role $library_folder/fakeregfile_128x64_$corner.lib
  if { $session ne "flat" } {
    dict lappend libraries $role $views/pcs_lane_$role.lib
    dict set latency_files $role $views/pcs_lane_$role.latency
    lappend inputs $views/pcs_lane_$role.latency
  }
  lappend inputs {*}[dict get $libraries $role]
}
switch $session {
  top {
    lappend inputs $top_folder/layout/final.v $top_folder/parasitics/$corners.spef
  }
  flat {
    lappend inputs $top_folder/layout/final.v $top_folder/parasitics/$corners.spef \
      $lane_folder/layout/final.v $lane_folder/parasitics/$corners.spef
  }
  estimate {
    set database $::env(VIEW_FLAT_ODB)
    set spef [setting VIEW_FLAT_SPEF ""]
    lappend inputs $database build/platform/asap7_noslvt/setRC.tcl
    if { $spef ne "" } {
      lappend inputs $spef
    }
  }
  default {
    puts "FAIL VIEW_FLAT_SESSION must be top, flat or estimate, not '$session'"
    exit 1
  }
}
set missing 0
foreach file $inputs {
  if { ![file readable $file] } {
    puts "FAIL missing input $file"
    incr missing
  }
}
if { $missing } {
  exit 1
}

# DESIGN
suppress_msg 1212
sta::set_thread_count 1
if { [llength $corners] > 1 } {
  define_corners {*}[lmap corner $corners { dict get $roles $corner }]
  dict for {role files} $libraries {
    foreach library $files {
      read_liberty -corner $role $library
    }
  }
} else {
  foreach library [dict get $libraries [dict get $roles $corners]] {
    read_liberty $library
  }
}
set_cmd_units -time ps -capacitance fF
if { $session eq "estimate" } {
  read_db $database
  if { $spef eq "" } {
    source build/platform/asap7_noslvt/setRC.tcl
    set_wire_rc -clock -layer M5
  }
} else {
  read_verilog $top_folder/layout/final.v
  if { $session eq "flat" } {
    read_verilog $lane_folder/layout/final.v
  }
  if { ![link_design empoli_pcs] } {
    puts "FAIL link_design"
    exit 1
  }
}

# PARASITICS AND CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
if { $session eq "estimate" } {
  if { $spef eq "" } {
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
} else {
  read_spef $top_folder/parasitics/$corners.spef
}
if { $session eq "flat" } {
  foreach lane $lanes {
    read_spef -path $lane $lane_folder/parasitics/$corners.spef
  }
}

proc figure { name lane kind value } {
  puts [format "FIGURE %s %s %s %.3f" $name $lane $kind $value]
}

# REGISTER ARRIVALS
# The clk_lane register clock pins of each partition, as flat timing takes them: no clock gate,
# no register file, no lane view.
proc register_arrivals { } {
  set gates {}
  set sums {}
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
    set partition top
    regexp {^(u_lane[0-3])/} [get_full_name $instance] -> partition
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { [dict exists $sums $partition] } {
      lassign [dict get $sums $partition] count late_sum early_sum
    } else {
      lassign {0 0.0 0.0} count late_sum early_sum
    }
    dict set sums $partition [list [incr count] [expr { $late_sum + $late }] [expr { $early_sum + $early }]]
  }
  return $sums
}

proc report_means { name sums partitions } {
  foreach partition $partitions {
    if { ![dict exists $sums $partition] } {
      puts "FAIL no clk_lane register in $partition"
      continue
    }
    lassign [dict get $sums $partition] count late_sum early_sum
    set late [expr { $late_sum / $count }]
    set early [expr { $early_sum / $count }]
    figure $name $partition late $late
    figure $name $partition early $early
    figure $name $partition mid [expr { ($late + $early) / 2.0 }]
    figure $name $partition count $count
  }
}

set sums [register_arrivals]

# LANE CLOCK DRIVERS
# The last top cell before each lane's clock pin, which sees the view's pin capacitance in the
# top alone and the lane's clock net in flat
foreach lane $lanes {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $lane/clk]] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    puts "FAIL no single driver of $lane/clk"
    continue
  }
  figure driver $lane late [get_property $driver arrival_max_rise]
  figure driver $lane early [get_property $driver arrival_min_rise]
  figure driver $lane slew [get_property $driver slew_max_rise]
}
if { $session ne "flat" } {
  report_means top_registers $sums top

  # LANE CLOCK PINS
  foreach lane $lanes {
    set pin [get_pins $lane/clk]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    figure pin $lane late $late
    figure pin $lane early $early
    figure pin $lane mid [expr { ($late + $early) / 2.0 }]
    figure pin $lane slew [get_property $pin slew_max_rise]
  }
  dict for {role latency_file} $latency_files {
    set latency_channel [open $latency_file]
    set latency [string trim [read $latency_channel]]
    close $latency_channel
    if { ![string is double -strict $latency] } {
      puts "FAIL latency figure not understood in $latency_file"
      exit 1
    }
    foreach lane $lanes {
      figure latency $lane $role $latency
    }
  }
} else {
  report_means flat_top_registers $sums top
  report_means flat_registers $sums $lanes
}
exit 0
