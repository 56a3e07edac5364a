# Hold buffers of a routed database, by the class of the endpoints they delay and by corner.

# SETTINGS
set level [expr { [info exists ::env(HOLD_LEVEL)] ? $::env(HOLD_LEVEL) : "empoli_pcs" }]
set output [expr { [info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "build/hold/$level" }]
set margin [expr { [info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0 }]
set threads [expr { [info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 1 }]
set corners {SS FF}
file mkdir $output

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

proc need_files { files } {
  foreach file $files {
    if { ![file readable $file] } {
      fail "missing input $file"
    }
  }
}

proc stage_names { file } {
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if { $line ne "" } {
      dict set names $line 1
    }
  }
  close $handle
  return $names
}

# STAGE NAME LISTS
# A session that only lists the hold buffers of an earlier stage's database
if { [info exists ::env(HOLD_LIST)] } {
  need_files [list $::env(HOLD_LIST)]
  read_db $::env(HOLD_LIST)
  set handle [open $::env(HOLD_LIST_OUT) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^hold\d+$} [$inst getName]] } {
      puts $handle [$inst getName]
      incr count
    }
  }
  close $handle
  puts "LISTED $count"
  exit 0
}

if { ![info exists ::env(HOLD_CORNER)] } {
  # SESSIONS
  # Each corner is timed in a session of its own, so that no corner's views reach the other. Both
  # run at once on one thread each.
  need_files [list $::env(HOLD_ODB) $::env(HOLD_SDC) $::env(HOLD_SPEF)]
  set stages {}
  set reuse [expr { [info exists ::env(HOLD_REUSE)] && $::env(HOLD_REUSE) }]
  if { [info exists ::env(HOLD_STAGES)] } {
    foreach {stage file} $::env(HOLD_STAGES) {
      if { $reuse } {
        need_files [list $output/stage_$stage.txt]
        lappend stages $stage $output/stage_$stage.txt
        continue
      }
      set ::env(HOLD_LIST) $file
      set ::env(HOLD_LIST_OUT) $output/stage_$stage.txt
      set text [exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] 2>@1]
      if { ![regexp {LISTED (\d+)} $text -> listed] } {
        fail "no hold buffer list from $file: $text"
      }
      puts "stage $stage: $listed hold buffers in $file"
      lappend stages $stage $output/stage_$stage.txt
    }
    unset -nocomplain ::env(HOLD_LIST) ::env(HOLD_LIST_OUT)
  }

  proc session_output { corner session log } {
    if { [gets $session line] >= 0 } {
      puts $log $line
      return
    }
    if { ![eof $session] } {
      return
    }
    fconfigure $session -blocking 1
    if { [catch { close $session } message] } {
      set ::session_errors($corner) $message
    }
    close $log
    incr ::sessions_left -1
  }
  # HOLD_REUSE=1 merges the corner tables of an earlier run again.
  set ::sessions_left 0
  foreach corner [expr { $reuse ? {} : $corners }] {
    set ::env(HOLD_CORNER) $corner
    file delete $output/$corner.tsv
    set session [open "|[list [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] 2>@1]" r]
    fconfigure $session -blocking 0
    set log [open $output/$corner.log w]
    fconfigure $log -buffering line
    fileevent $session readable [list session_output $corner $session $log]
    incr ::sessions_left
  }
  unset -nocomplain ::env(HOLD_CORNER)
  while { $::sessions_left > 0 } {
    vwait ::sessions_left
  }
  foreach corner $corners {
    if { [info exists ::session_errors($corner)] } {
      fail "the $corner session ended with an error ($::session_errors($corner)), see $output/$corner.log"
    }
  }

  # CORNER TABLES
  # Each row starts with its kind. Every line must be a known kind with its number of fields.
  set widths { buffer 6 path 24 group 4 link 10 done 3 }
  foreach corner $corners {
    set file $output/$corner.tsv
    need_files [list $file]
    set handle [open $file]
    set finished 0
    foreach line [split [read $handle] \n] {
      if { $line eq "" } {
        continue
      }
      set fields [split $line \t]
      set kind [lindex $fields 0]
      if { ![dict exists $widths $kind] || [llength $fields] != [dict get $widths $kind] } {
        fail "line not understood in $file: $line"
      }
      switch $kind {
        buffer {
          lassign $fields - name root depth on_data delay
          dict set buffers $name root $root
          dict set buffers $name depth $depth
          dict set buffers $name data $on_data
          dict set buffers $name delay $corner $delay
        }
        path {
          set key [lrange $fields 1 2]
          dict set paths $key $corner [lrange $fields 3 end]
        }
        group {
          lassign $fields - group count mean
          dict set group_means $corner $group $mean
        }
        link {
          lassign $fields - chain from to launch capture launch_group launch_leaf capture_group capture_leaf
          dict set links [list $from $to] chain $chain
          dict set links [list $from $to] $corner [list $launch $capture]
          dict set links [list $from $to] groups [list $launch_group $capture_group]
          dict set links [list $from $to] leaves [list $launch_leaf $capture_leaf]
        }
        done {
          set finished 1
        }
      }
    }
    close $handle
    if { !$finished } {
      fail "the $corner table has no end line, see $output/$corner.log"
    }
  }
  if { ![info exists buffers] || ![dict size $buffers] } {
    fail "no hold buffer in $::env(HOLD_ODB)"
  }
  if { ![info exists paths] } {
    fail "no path through a hold buffer"
  }

  # STAGE OF EACH BUFFER
  set last_stage [expr { [info exists ::env(HOLD_LAST_STAGE)] ? $::env(HOLD_LAST_STAGE) : "final" }]
  set stage_sets {}
  foreach {stage file} $stages {
    dict set stage_sets $stage [stage_names $file]
  }
  dict for {name info} $buffers {
    set found $last_stage
    dict for {stage names} $stage_sets {
      if { [dict exists $names $name] } {
        set found $stage
        break
      }
    }
    dict set buffers $name stage $found
  }

  # DERATES
  # The constraints' global early and late derates, which split a path's skew into the arrival
  # difference itself and the derates' pessimism on the clock path that launch and capture do not share
  set early_derate ""
  set late_derate ""
  set handle [open $::env(HOLD_SDC)]
  foreach line [split [read $handle] \n] {
    regexp {^set_timing_derate -early ([0-9.]+)$} $line -> early_derate
    regexp {^set_timing_derate -late ([0-9.]+)$} $line -> late_derate
  }
  close $handle
  if { $early_derate eq "" || $late_derate eq "" } {
    fail "no global early and late derate in $::env(HOLD_SDC)"
  }

  # PATH FIGURES
  # For each path through hold buffers and each corner: slack with and without the buffers on it,
  # the clock skew that the check sees (capture less launch less CRPR), the offset between the
  # mean arrivals of the capture and launch registers' clock gate groups, and the delay the path
  # still needs to meet the margin: as it stands, with the capture clock no later than the launch,
  # with the two groups at one mean arrival (the local skew stays), with the local skew gone (the
  # groups' offset stays), without the derates' pessimism, without the arrival difference, and
  # without the margin.
  set fields_of_path {start class chain slack arrival required launch capture library_hold crpr
    buffer_delay hold_list launch_group capture_group launch_leaf capture_leaf launch_latency capture_latency
    start_kind end_kind data_delay}
  set path_figures {}
  dict for {key by_corner} $paths {
    set entry {}
    foreach corner $corners {
      if { ![dict exists $by_corner $corner] } {
        continue
      }
      set values {}
      foreach field $fields_of_path value [dict get $by_corner $corner] {
        dict set values $field $value
      }
      dict with values {
        set unbuffered [expr { $slack - $buffer_delay }]
        set skew [expr { $capture - $crpr - $launch }]
        set need [expr { $margin - $unbuffered }]
        set need_aligned [expr { $need - max($skew, 0.0) }]
        set offset 0.0
        if { [dict exists $group_means $corner $launch_group] && [dict exists $group_means $corner $capture_group] } {
          set offset [expr { [dict get $group_means $corner $capture_group] - [dict get $group_means $corner $launch_group] }]
        }
        set need_offset [expr { $need - $offset }]
        set need_local [expr { $need - ($skew - $offset) }]
        set nominal [expr { $capture / $late_derate - ($start_kind eq "port" ? $launch : $launch / $early_derate) }]
        set pessimism [expr { $skew - $nominal }]
        set need_common [expr { $need - max($pessimism, 0.0) }]
        set need_nominal [expr { $need - max($nominal, 0.0) }]
      }
      dict set values unbuffered $unbuffered
      dict set values skew $skew
      dict set values offset $offset
      dict set values need $need
      dict set values need_aligned $need_aligned
      dict set values need_local $need_local
      dict set values nominal $nominal
      dict set values pessimism $pessimism
      dict set values need_common $need_common
      dict set values need_nominal $need_nominal
      dict set values need_margin [expr { $need - $margin }]
      dict set values need_offset $need_offset
      dict set entry $corner $values
    }
    dict set path_figures $key $entry
  }

  # BUFFER ATTRIBUTION
  # A buffer belongs to the class of the path through it that needs the most delay at either
  # corner. A path with k hold buffers of mean delay d that needs a delay N keeps ceil(N / d) of
  # them, at most k, and each of its buffers a share of that over k. A buffer keeps the largest
  # share of its paths, so that a chain on one path keeps a whole number of buffers.
  proc kept_share { values need_field } {
    set delay [dict get $values buffer_delay]
    set count [llength [split [dict get $values hold_list] ,]]
    set need [dict get $values $need_field]
    if { $delay <= 0 || $need <= 0 } {
      return 0.0
    }
    set kept [expr { min(ceil($need / ($delay / $count) - 1e-6), $count) }]
    return [expr { $kept / $count }]
  }
  set scenarios {
    now {need need}
    aligned {need_aligned need_aligned}
    ff_groups {need need_offset}
    groups {need_offset need_offset}
    local {need_local need_local}
    common {need_common need_common}
    nominal {need_nominal need_nominal}
    margin {need_margin need_margin}
  }
  dict for {key entry} $path_figures {
    set worst ""
    dict for {corner values} $entry {
      if { $worst eq "" || [dict get $values need] > [lindex $worst 0] } {
        set worst [list [dict get $values need] $corner]
      }
    }
    lassign $worst need binding
    dict for {corner values} $entry {
      foreach name [split [dict get $values hold_list] ,] {
        if { ![dict exists $buffers $name] } {
          continue
        }
        dict set buffer_paths $name $key 1
      }
    }
    dict set path_binding $key $binding
  }
  set unattributed 0
  dict for {name info} $buffers {
    if { ![dict exists $buffer_paths $name] } {
      incr unattributed
      dict set buffers $name class unattributed
      dict set buffers $name chain -
      dict set buffers $name binding -
      foreach scenario [dict keys $scenarios] {
        dict set buffers $name share $scenario 0.0
      }
      continue
    }
    set best ""
    set classes {}
    foreach scenario [dict keys $scenarios] {
      dict set shares $scenario 0.0
    }
    foreach key [dict keys [dict get $buffer_paths $name]] {
      set entry [dict get $path_figures $key]
      set binding [dict get $path_binding $key]
      set values [dict get $entry $binding]
      dict set classes [dict get $values class] 1
      if { $best eq "" || [dict get $values need] > [lindex $best 0] } {
        set best [list [dict get $values need] $key $binding]
      }
      dict for {scenario fields} $scenarios {
        lassign $fields ss_field ff_field
        set share 0.0
        dict for {corner corner_values} $entry {
          set field [expr { $corner eq "FF" ? $ff_field : $ss_field }]
          set share [expr { max($share, [kept_share $corner_values $field]) }]
        }
        dict set shares $scenario [expr { max([dict get $shares $scenario], $share) }]
      }
    }
    lassign $best - key binding
    set values [dict get $path_figures $key $binding]
    dict set buffers $name class [dict get $values class]
    dict set buffers $name chain [dict get $values chain]
    dict set buffers $name binding $binding
    dict set buffers $name mixed [expr { [dict size $classes] > 1 }]
    dict set buffers $name share $shares
    dict set buffers $name path $key
    dict set buffers $name cross [expr { [dict get $values launch_group] ne [dict get $values capture_group] }]
  }

  # CLASS TABLE
  set class_order {scan synchronizer macro deskew_store striper_row link_input ahb_input lane_boundary other unattributed}
  set stage_order [concat [dict keys $stage_sets] [list $last_stage]]
  # Adds a value under nested keys of a dictionary variable
  proc tally { variable keys { value 1 } } {
    upvar $variable table
    set now [expr { [info exists table] && [dict exists $table {*}$keys] ? [dict get $table {*}$keys] : 0 }]
    dict set table {*}$keys [expr { $now + $value }]
  }
  set totals {}
  set chains {}
  set scan_links {across 0 within 0}
  dict for {name info} $buffers {
    set class [dict get $info class]
    tally totals [list $class count]
    tally totals [list $class stage_[dict get $info stage]]
    tally totals [list $class binding_[dict get $info binding]]
    if { [dict exists $info mixed] && [dict get $info mixed] } {
      tally totals [list $class mixed]
    }
    foreach corner $corners {
      if { [dict exists $info delay $corner] } {
        tally totals [list $class delay_$corner] [dict get $info delay $corner]
      }
    }
    dict for {scenario share} [dict get $info share] {
      tally totals [list $class share_$scenario] $share
    }
    if { $class eq "scan" } {
      tally chains [list [dict get $info chain]]
      tally scan_links [list [expr { [dict get $info cross] ? "across" : "within" }]]
    }
  }

  # Endpoints and worst path of each class
  set class_endpoints {}
  set class_worst {}
  dict for {key entry} $path_figures {
    set binding [dict get $path_binding $key]
    set values [dict get $entry $binding]
    set class [dict get $values class]
    dict set class_endpoints $class [lindex $key 1] 1
    if { ![dict exists $class_worst $class] || [dict get $values need] > [lindex [dict get $class_worst $class] 0] } {
      dict set class_worst $class [list [dict get $values need] $key $binding]
    }
  }

  set report [open $output/summary.txt w]
  proc out { handle text } {
    puts $text
    puts $handle $text
  }
  out $report "Hold buffers of $level: [dict size $buffers] ($unattributed on no path), margin $margin ps"
  foreach stage $stage_order {
    set count 0
    dict for {name info} $buffers {
      if { [dict get $info stage] eq $stage } {
        incr count
      }
    }
    out $report "  stage $stage: $count"
  }
  out $report ""
  set header [format "%-14s %6s %s %8s %8s %6s %6s %6s %6s %6s %6s %6s" class buffers \
    [join [lmap stage $stage_order { format %6s $stage }]] "SS ps" "FF ps" endpts FF-bnd now align ffgrp groups local common nomin margin]
  out $report $header
  foreach class $class_order {
    if { ![dict exists $totals $class] } {
      continue
    }
    set row [dict get $totals $class]
    set stage_counts [lmap stage $stage_order {
      format %6d [expr { [dict exists $row stage_$stage] ? [dict get $row stage_$stage] : 0 }]
    }]
    set endpoints [expr { [dict exists $class_endpoints $class] ? [dict size [dict get $class_endpoints $class]] : 0 }]
    set ff_bound [expr { [dict exists $row binding_FF] ? [dict get $row binding_FF] : 0 }]
    set shares {}
    foreach scenario [dict keys $scenarios] {
      lappend shares [format %6.0f [expr { [dict exists $row share_$scenario] ? [dict get $row share_$scenario] : 0 }]]
    }
    out $report [format "%-14s %6d %s %8.0f %8.0f %6d %6d %s" $class [dict get $row count] [join $stage_counts] \
      [dict get $row delay_SS] [dict get $row delay_FF] $endpoints $ff_bound [join $shares]]
  }
  out $report ""
  if { [dict size $chains] } {
    out $report "Scan buffers by chain: [join [lmap chain [lsort -dictionary [dict keys $chains]] { format "%s %d" $chain [dict get $chains $chain] }] {, }]"
    out $report "Scan buffers on links between two clock gate groups: [dict get $scan_links across], within one: [dict get $scan_links within]"
    out $report ""
  }

  out $report "Worst path of each class (the largest need at its binding corner); arrivals in ps"
  foreach class $class_order {
    if { ![dict exists $class_worst $class] } {
      continue
    }
    lassign [dict get $class_worst $class] need key binding
    set values [dict get $path_figures $key $binding]
    out $report "$class: [dict get $values start] -> [lindex $key 1], binds at $binding"
    out $report "  groups [dict get $values launch_group] -> [dict get $values capture_group], leaves [dict get $values launch_leaf] -> [dict get $values capture_leaf]"
    foreach corner $corners {
      if { ![dict exists $path_figures $key $corner] } {
        out $report "  $corner: no path"
        continue
      }
      set values [dict get $path_figures $key $corner]
      dict with values {
        out $report [format "  %s: launch %.1f capture %.1f CRPR %.1f skew %+.1f (groups %+.1f, arrivals %+.1f, derates %+.1f) hold %.1f data %.1f buffers %d of %.1f ps slack %.1f without them %.1f" \
          $corner $launch $capture $crpr $skew $offset $nominal $pessimism $library_hold $data_delay \
          [llength [split $hold_list ,]] $buffer_delay $slack $unbuffered]
      }
    }
  }

  # CLASS MEANS
  # Over the paths that the class's buffers serve, each at the corner that binds it
  set means {}
  dict for {name info} $buffers {
    if { ![dict exists $info path] } {
      continue
    }
    set key [dict get $info path]
    set values [dict get $path_figures $key [dict get $info binding]]
    set class [dict get $info class]
    if { [dict exists $means $class seen $key] } {
      continue
    }
    dict set means $class seen $key 1
    tally means [list $class paths]
    foreach field {skew nominal pessimism crpr data_delay library_hold unbuffered} {
      tally means [list $class $field] [dict get $values $field]
    }
  }
  out $report "Means over each class's buffered paths at their binding corner, ps"
  out $report [format "%-14s %6s %8s %8s %8s %8s %8s %8s %10s" class paths skew arrivals derates CRPR data hold unbuffered]
  foreach class $class_order {
    if { ![dict exists $means $class] } {
      continue
    }
    set row [dict get $means $class]
    set count [dict get $row paths]
    out $report [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f" $class $count \
      {*}[lmap field {skew nominal pessimism crpr data_delay library_hold unbuffered} { expr { [dict get $row $field] / $count } }]]
  }
  out $report ""

  # SCAN LINKS
  # Every flop-to-flop link by where its two flops hang on the tree, with the hold buffers that
  # serve it and its raw skew (late capture less early launch, before CRPR).
  set link_buffers {}
  dict for {name info} $buffers {
    if { [dict get $info class] eq "scan" } {
      tally link_buffers [list [lindex [dict get $info path] 1]]
    }
  }
  set link_table {}
  set leaves_used {}
  set groups_used {}
  if { [info exists links] } {
    dict for {link info} $links {
      lassign [dict get $info groups] launch_group capture_group
      lassign [dict get $info leaves] launch_leaf capture_leaf
      if { $launch_leaf eq $capture_leaf } {
        set place leaf
      } elseif { $launch_group eq $capture_group } {
        set place group
      } else {
        set place across
      }
      dict set leaves_used $capture_leaf 1
      dict set groups_used $capture_group 1
      set count [expr { [dict exists $link_buffers [lindex $link 1]/SI] ? [dict get $link_buffers [lindex $link 1]/SI] : 0 }]
      tally link_table [list $place links]
      tally link_table [list $place buffers] $count
      if { $count > 0 } {
        tally link_table [list $place buffered]
      }
      foreach corner $corners {
        if { [dict exists $info $corner] } {
          lassign [dict get $info $corner] launch capture
          tally link_table [list $place skew_$corner] [expr { $capture - $launch }]
        }
      }
    }
    out $report "Scan links by where their flops hang (raw skew is late capture less early launch, before CRPR)"
    out $report [format "%-8s %6s %9s %8s %10s %12s %12s" place links buffered buffers "per link" "skew SS" "skew FF"]
    foreach place {leaf group across} {
      if { ![dict exists $link_table $place] } {
        continue
      }
      set row [dict get $link_table $place]
      set count [dict get $row links]
      out $report [format "%-8s %6d %9d %8d %10.2f %12.1f %12.1f" $place $count \
        [expr { [dict exists $row buffered] ? [dict get $row buffered] : 0 }] \
        [expr { [dict exists $row buffers] ? [dict get $row buffers] : 0 }] \
        [expr { ([dict exists $row buffers] ? [dict get $row buffers] : 0) / double($count) }] \
        [expr { [dict get $row skew_SS] / $count }] [expr { [dict get $row skew_FF] / $count }]]
    }
    out $report "The chains' flops hang on [dict size $leaves_used] leaves in [dict size $groups_used] clock gate groups."
    out $report ""
  }
  close $report

  # BUFFER LIST
  set handle [open $output/buffers.tsv w]
  puts $handle [join {buffer stage class chain binding root depth delay_SS delay_FF share_now share_aligned} \t]
  dict for {name info} $buffers {
    puts $handle [join [list $name [dict get $info stage] [dict get $info class] [dict get $info chain] \
      [dict get $info binding] [dict get $info root] [dict get $info depth] \
      [expr { [dict exists $info delay SS] ? [dict get $info delay SS] : "" }] \
      [expr { [dict exists $info delay FF] ? [dict get $info delay FF] : "" }] \
      [format %.3f [dict get $info share now]] [format %.3f [dict get $info share aligned]]] \t]
  }
  close $handle
  puts "CHECK hold breakdown $level PASS [dict size $buffers] buffers"
  exit 0
}

# ONE CORNER
fconfigure stdout -buffering line
set corner $::env(HOLD_CORNER)
set role [dict get {SS slow FF fast} $corner]
puts "== hold buffers of $level at $corner =="

set library_folder $::env(HOLD_PLATFORM)/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $library_folder/asap7sc7p5t_[format $name $vt $corner]
  }
}
lappend libraries $library_folder/fakeregfile_128x64_$corner.lib
set lane_latency 0.0
if { [info exists ::env(HOLD_LANE_VIEWS)] } {
  lappend libraries $::env(HOLD_LANE_VIEWS)/pcs_lane_$role.lib
  need_files [list $::env(HOLD_LANE_VIEWS)/pcs_lane_$role.latency]
  set handle [open $::env(HOLD_LANE_VIEWS)/pcs_lane_$role.latency]
  set lane_latency [string trim [read $handle]]
  close $handle
}
need_files [concat $libraries [list $::env(HOLD_ODB) $::env(HOLD_SPEF) $::env(HOLD_SDC)]]

# LIBRARIES, LAYOUT AND PARASITICS
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
sta::redirect_string_begin
set failed [catch { read_spef $::env(HOLD_SPEF) } message]
set text [string trim [sta::redirect_string_end]]
if { $failed || $text ne "" } {
  fail "read_spef: $message $text"
}

# CONSTRAINTS
# The written SDC names the register file's library of both corners, so one of its two derate
# lines finds no library in a one-corner session (STA-0353). Any other message stops the run.
sta::redirect_string_begin
set failed [catch { read_sdc $::env(HOLD_SDC) } message]
set text [string trim [sta::redirect_string_end]]
foreach line [split $text \n] {
  if { $line ne "" && ![regexp {STA-0353\] library 'fakeregfile_128x64_(SS|FF)' not found} $line] } {
    fail "read_sdc: $line"
  }
}
if { $failed } {
  fail "read_sdc: $message"
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_cmd_units -time ps
set uncertainty {}
set handle [open $::env(HOLD_SDC)]
foreach line [split [read $handle] \n] {
  if { [regexp {^set_clock_uncertainty -hold ([0-9.]+) (\S+)$} $line -> value clock] } {
    dict set uncertainty $clock $value
  }
}
close $handle
puts "hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] ps, hold uncertainty $uncertainty"

set block [ord::get_db_block]

# HOLD BUFFERS
# Repair names its hold buffers holdN. Each must be a buffer on a data net. A tree is the set of
# hold buffers behind one buffer whose driver is no hold buffer.
set hold {}
set outside 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^hold\d+$} $name] } {
    continue
  }
  set input [$inst findITerm A]
  set on_data [expr { [regexp {^BUF} [[$inst getMaster] getName]] && $input ne "NULL"
    && [[$input getNet] getSigType] ne "CLOCK" && ![sta::is_clock [sta::find_pin $name/A]] }]
  if { !$on_data } {
    incr outside
  }
  dict set hold $name $on_data
}
if { ![dict size $hold] } {
  fail "no instance named holdN in $::env(HOLD_ODB)"
}

proc hold_driver { name } {
  set net [[[ord::get_db_block] findInst $name] findITerm A]
  set driver [[$net getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  return [[$driver getInst] getName]
}
set roots {}
set unnamed 0
dict for {name on_data} $hold {
  set depth 0
  set root $name
  while { 1 } {
    set driver [hold_driver $root]
    if { [dict exists $hold $driver] } {
      set root $driver
      incr depth
    } else {
      break
    }
  }
  dict set tree $name [list $root $depth]
  dict set roots $root 1
  # A plain buffer between two hold buffers would be a chain member under another name
  set driver [hold_driver $name]
  if { $driver ne "" && ![dict exists $hold $driver] && [regexp {^BUF} [[[$block findInst $driver] getMaster] getName]]
       && [dict exists $hold [hold_driver $driver]] } {
    incr unnamed
  }
}
puts "hold buffers: [dict size $hold], $outside not on a data net, [dict size $roots] trees, $unnamed other buffers inside chains"

# BUFFER DELAYS
# Cell delay from A to Y at this corner, the smaller of rise and fall, from pin arrivals. Taken
# before any path is found, since a pin's arrival can clear the paths that a search returned.
foreach name [dict keys $hold] {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  if { [catch { expr { min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
      [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall]) } } delay] } {
    fail "no arrival at $name at $corner: $delay"
  }
  dict set delays $name $delay
}

# CLOCK GROUPS
# A register's group is its nearest clock gate up the tree (the ungated ones by the tree's root),
# and its leaf the cell that drives its clock pin. Mean arrival of each group is midway between
# early and late, over all its clock pins.
proc clock_place { pin_name } {
  global clock_places
  if { [dict exists $clock_places $pin_name] } {
    return [dict get $clock_places $pin_name]
  }
  set pin [sta::find_pin $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set leaf -
  set group ungated
  set first 1
  while { $iterm ne "NULL" && $iterm ne "" } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { $first } {
      set leaf [$inst getName]
      set first 0
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set group [$inst getName]
      break
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  dict set clock_places $pin_name [list $group $leaf]
  return [list $group $leaf]
}
set clock_places {}
set group_sums {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [regexp {^(ICG|pcs_lane)} $cell] } {
    continue
  }
  lassign [clock_place $name] group leaf
  set arrival [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
  dict set clock_arrival $name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  dict lappend group_sums $group $arrival
}
foreach lane [get_cells -quiet -filter "ref_name == pcs_lane" *] {
  set pin [get_pins [get_full_name $lane]/clk]
  set name [get_full_name $pin]
  set arrival [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 + $lane_latency }]
  dict set clock_places $name [list [get_full_name $lane] [get_full_name $lane]]
  dict set clock_arrival $name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  dict lappend group_sums [get_full_name $lane] $arrival
}

# SCAN CHAINS
# Each chain is followed from its scan input port through buffers, inverters and flops (SI in,
# QN out) until it leaves the level or enters a partition's scan input. The database escapes the
# brackets of flattened names, which the timer's names do not.
proc plain_name { name } {
  return [string map [list \\ ""] $name]
}
set chain_of {}
set scan_links {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  set net [$bterm getNet]
  set visited {}
  set previous_flop ""
  while { $net ne "NULL" } {
    set next NULL
    set queue [list $net]
    while { [llength $queue] } {
      set queue [lassign $queue current]
      if { [dict exists $visited [$current getName]] } {
        continue
      }
      dict set visited [$current getName] 1
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [$iterm getMTerm]
        if { [$master isBlock] } {
          if { [regexp {^scan_in} [$pin getName]] } {
            dict set chain_of [plain_name [$inst getName]]/[$pin getName] $chain
          }
        } elseif { [$pin getName] eq "SI" } {
          dict set chain_of [plain_name [$inst getName]]/SI $chain
          if { $previous_flop ne "" } {
            lappend scan_links [list $chain $previous_flop [plain_name [$inst getName]]]
          }
          set next_flop [plain_name [$inst getName]]
          set next [[$inst findITerm QN] getNet]
        } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
          set out [$inst findITerm Y]
          if { [$out getNet] ne "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
      foreach port [$current getBTerms] {
        if { [$port getIoType] eq "OUTPUT" } {
          dict set chain_of [$port getName] $chain
        }
      }
    }
    set net $next
    if { $net ne "NULL" } {
      set previous_flop $next_flop
    }
  }
}
puts "scan: [dict size $chain_of] chain pins found"

# The instance of a pin's full name, empty for a port
proc pin_cell { name } {
  set slash [string last / $name]
  return [expr { $slash < 0 ? "" : [string range $name 0 [expr { $slash - 1 }]] }]
}

# CLASSES
set synchronizer {(^|\.)(u_sync|u_sync_\w+|u_reset_sync|u_config_sync)(\[\d+\])?\.}
proc classify { start end } {
  global chain_of synchronizer
  set start_cell [pin_cell $start]
  set end_cell [pin_cell $end]
  if { [dict exists $chain_of $end] } {
    return [list scan [dict get $chain_of $end]]
  }
  if { [regexp {^scan_in\[(\d+)\]$} $start -> chain] || [regexp {(^|/)scan_out\[(\d+)\]$} $start] } {
    return [list scan -]
  }
  if { $end_cell ne "" && [get_property [get_cells $end_cell] ref_name] eq "fakeregfile_128x64" } {
    return {macro -}
  }
  if { ($end_cell ne "" && [get_property [get_cells $end_cell] ref_name] eq "pcs_lane")
       || ($start_cell ne "" && [get_property [get_cells $start_cell] ref_name] eq "pcs_lane") } {
    return {lane_boundary -}
  }
  if { $start_cell eq "" } {
    if { [regexp {^ll_} $start] } {
      return {link_input -}
    }
    if { [regexp {^ahb_} $start] } {
      return {ahb_input -}
    }
    return {lane_boundary -}
  }
  if { $end_cell eq "" } {
    return {lane_boundary -}
  }
  if { [regexp $synchronizer $end_cell] } {
    return {synchronizer -}
  }
  if { [regexp {^u_rx_deskew\.side_store} $end_cell] } {
    return {deskew_store -}
  }
  if { [regexp {^u_tx_stripe\.row_data} $end_cell] } {
    return {striper_row -}
  }
  return {other -}
}

# The clock input of the cell of a path's start or end, or none for a port. The register file
# launches on rclk and captures on wclk.
proc clock_pin { pin side } {
  global clock_pins
  set cell [pin_cell $pin]
  if { $cell eq "" } {
    return ""
  }
  if { [dict exists $clock_pins $cell $side] } {
    return [dict get $clock_pins $cell $side]
  }
  set found ""
  foreach candidate [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if { [sta::is_clock $candidate] } {
      set name [get_full_name $candidate]
      if { $found eq "" || [regexp [expr { $side eq "launch" ? {/rclk$} : {/wclk$} }] $name] } {
        set found $name
      }
    }
  }
  dict set clock_pins $cell $side $found
  return $found
}
set clock_pins {}

# PATHS THROUGH EACH TREE
# The worst hold path to every endpoint behind the tree's root. All figures of a path are taken
# from its path end before the next search.
set table [open $output/$corner.tsv w]
set path_count 0
set tree_index 0
foreach root [dict keys $roots] {
  set ends [find_timing_paths -path_delay min -through [get_pins $root/Y] -group_path_count 100000 \
    -endpoint_path_count 1]
  set found {}
  foreach end $ends {
    set points {}
    foreach point [get_property $end points] {
      lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    lappend found [list [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] \
      [expr { [$end slack] * 1e12 }] [expr { [$end data_arrival_time] * 1e12 }] \
      [expr { [$end data_required_time] * 1e12 }] [expr { [$end target_clk_delay] * 1e12 }] \
      [expr { [$end margin] * 1e12 }] [get_name [$end target_clk]] $points]
  }
  if { ![llength $found] } {
    puts "no constrained hold path through $root"
  }
  foreach path $found {
    lassign $path start end slack arrival required capture library_hold clock points
    lassign [classify $start $end] class chain
    set buffers {}
    set buffer_delay 0.0
    set first_arrival [lindex $points 1]
    set previous ""
    foreach {pin time} $points {
      if { [regexp {^(hold\d+)/Y$} $pin -> name] } {
        lappend buffers $name
        set buffer_delay [expr { $buffer_delay + $time - $previous }]
      }
      set previous $time
    }
    set start_pin [clock_pin $start launch]
    set start_kind [expr { $start_pin eq "" ? "port" : [get_property [get_cells [pin_cell $start]] ref_name] }]
    set end_cell [pin_cell $end]
    set end_kind [expr { $end_cell eq "" ? "port" : [get_property [get_cells $end_cell] ref_name] }]
    if { $start_pin eq "" } {
      set launch $first_arrival
      set launch_group port
      set launch_leaf port
      set launch_latency 0.0
    } else {
      if { ![dict exists $clock_arrival $start_pin] } {
        set pin [get_pins $start_pin]
        dict set clock_arrival $start_pin [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      }
      set launch [lindex [dict get $clock_arrival $start_pin] 0]
      lassign [clock_place $start_pin] launch_group launch_leaf
      set launch_latency [expr { $start_kind eq "pcs_lane" ? $lane_latency : 0.0 }]
    }
    set capture_latency 0.0
    set capture_group port
    set capture_leaf port
    if { $end_kind ne "port" } {
      set capture_pin [clock_pin $end capture]
      if { $capture_pin ne "" } {
        lassign [clock_place $capture_pin] capture_group capture_leaf
      }
      if { $end_kind eq "pcs_lane" } {
        set capture_latency $lane_latency
      }
    }
    set unc [expr { [dict exists $uncertainty $clock] ? [dict get $uncertainty $clock] : 0.0 }]
    set crpr [expr { $capture + $unc + $library_hold - $required }]
    set data_delay [expr { $arrival - $launch - $launch_latency - $buffer_delay }]
    puts $table [join [list path $root $end $start $class $chain $slack $arrival $required \
      [expr { $launch + $launch_latency }] [expr { $capture + $capture_latency }] $library_hold $crpr \
      $buffer_delay [join $buffers ,] $launch_group $capture_group $launch_leaf $capture_leaf \
      $launch_latency $capture_latency $start_kind $end_kind $data_delay] \t]
    incr path_count
  }
  incr tree_index
  if { $tree_index % 500 == 0 } {
    puts "$tree_index trees, $path_count paths"
  }
}

dict for {name on_data} $hold {
  lassign [dict get $tree $name] root depth
  puts $table [join [list buffer $name $root $depth $on_data [dict get $delays $name]] \t]
}
# Every flop-to-flop link of the chains, with the clock arrivals at both flops (early at the
# launch, late at the capture), so that links with and without hold buffers can be compared
foreach link $scan_links {
  lassign $link chain from to
  if { ![dict exists $clock_arrival $from/CLK] || ![dict exists $clock_arrival $to/CLK] } {
    fail "scan link $from -> $to has a flop without a clock arrival"
  }
  puts $table [join [list link $chain $from $to [lindex [dict get $clock_arrival $from/CLK] 0] \
    [lindex [dict get $clock_arrival $to/CLK] 1] {*}[clock_place $from/CLK] {*}[clock_place $to/CLK]] \t]
}
dict for {group values} $group_sums {
  puts $table [join [list group $group [llength $values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]] \t]
}
puts $table [join [list done $corner $path_count] \t]
close $table
puts "$corner: [dict size $hold] hold buffers, [dict size $roots] trees, $path_count paths"
exit 0
