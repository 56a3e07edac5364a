# SLEW REPAIR ON THE ROUTED TOP
# Shared by the ECO and the ECO check's hold round. A driver whose output slew comes within the
# margin of the limit is sized up one step. The limit is the library's max_transition of 320 ps
# (every cell of the kit), which sign-off checks; the margin is set as a tighter design limit for
# the round and the library's limit is set again after it. Nets that the ECO routes again are not
# extracted again before sign-off, and a rerouted net's slew moves: top-signoff-9 read 322.7 ps at
# _24164_/Y (an INVx1 that drives a striper block to a lane across the band), which the ECO had
# left under the limit before the hold round rerouted it. Sourced with the database, the
# constraints and the parasitics loaded.

# The driving cells of the pins over the design's slew limit. A pin is looked up in the database,
# since the timer does not find a lane's bus pins by name (u_lane3/scan_in[2] in the test of this
# file on top-eco-6's layout); a load pin's slew is its net driver's to mend.
proc slew_violators { } {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if { ![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> name slack] } {
      continue
    }
    # The report may escape brackets in names; the database's names have no escapes.
    set name [string map {\\ ""} $name]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 984 "ECO: slew violator $name is not a pin of the design."
    }
    set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" } {
      utl::error FLW 984 "ECO: slew violator $name is not a pin of the design."
    }
    if { ![$iterm isOutputSignal] } {
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        utl::warn FLW 987 "ECO: no driving cell pin on the net of $name; left as it is."
        continue
      }
      set inst [$driver getInst]
    }
    if { [[$inst getMaster] isBlock] } {
      utl::warn FLW 987 "ECO: $name is driven from inside [$inst getName]; left as it is."
      continue
    }
    dict set drivers [$inst getName] $inst
  }
  return [dict values $drivers]
}

proc next_size { master } {
  if { ![regexp {^(\w+?)x(\d+)(\w*)_ASAP7_75t_(\w)$} $master -> base drive suffix vt] } {
    return ""
  }
  foreach step {2 3 4 5 6 8 11 13 16} {
    if { $step <= $drive } {
      continue
    }
    set candidate ${base}x${step}${suffix}_ASAP7_75t_$vt
    if { [[ord::get_db] findMaster $candidate] ne "NULL" } {
      return $candidate
    }
  }
  return ""
}

# One round: once a cell is resized, its nets lose their extracted parasitics and are timed on
# placement estimates, which read up to 469 ps on the long nets to lane 3 that the extraction had
# under 305 ps (the test of this file on top-eco-6's layout, 24 drivers sized with a 15 ps margin).
# Further rounds would size cells on those estimates; sign-off judges the extracted layout.
proc repair_slew { margin } {
  set limit 320.0
  set_max_transition [expr { $limit - $margin }] [current_design]
  set resized 0
  foreach inst [slew_violators] {
    set master [[$inst getMaster] getName]
    set bigger [next_size $master]
    if { $bigger eq "" } {
      utl::warn FLW 960 "ECO: no larger cell than $master for [$inst getName]."
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    incr resized
    utl::info FLW 961 "ECO: [$inst getName] $master to $bigger for its output slew."
  }
  set_max_transition $limit [current_design]
  utl::info FLW 964 [format "ECO: %d drivers sized up one step for their slew, with a margin of %.0f ps." \
    $resized $margin]
}
