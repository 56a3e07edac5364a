source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED TOP WITH ITS EXTRACTED PARASITICS
# The routed top is read as the final stage left it, with the parasitics that stage extracted,
# which showed the same two slew misses as the sign-off run. The one set of RC rules serves both
# corners.
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set base $::env(ECO_BASE)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

set block [ord::get_db_block]
set dont_use $::env(DONT_USE_CELLS)
set_dont_use $dont_use

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The cells and their places before the changes, so that only changed nets lose their wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(PROJECT_ROOT)/flow/empoli_pcs/route_layers.tcl
global_route -start_incremental

# SLEW
# A driver whose output slew passes the limit is sized up one step at a time, up to three steps.
# The two misses of the first sign-off run were INVx1 cells driving the striper's blocks along the
# band to lane 3.
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> inst pin slack] } {
      lappend drivers $inst
    }
  }
  return [lsort -unique $drivers]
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

for { set round 0 } { $round < 3 } { incr round } {
  set drivers [slew_violators]
  if { [llength $drivers] == 0 } {
    break
  }
  foreach cell $drivers {
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    set bigger [next_size $master]
    if { $bigger eq "" } {
      utl::warn FLW 960 "ECO: no larger cell than $master for [$inst getName]."
      continue
    }
    replace_cell $cell $bigger
    utl::info FLW 961 "ECO: [$inst getName] $master to $bigger for its output slew."
  }
}

# HOLD
# Hold repair at the sign-off run's fast-corner parasitics, with the flow's margin.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# PLACEMENT
# The cells that kept their master and place are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF THE CHANGED NETS
# Every net of a new, resized or moved cell loses its wire and is routed again, and so does every net
# of a cell within 5 um of one: in the first try of this stage the router found no access point on a
# neighbour's pin whose wire had stayed (DRT-1231).
set tile [ord::microns_to_dbu 5.0]
set changed_tiles {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  lassign [$inst getLocation] x y
  dict set changed_tiles [expr { $x / $tile }],[expr { $y / $tile }] 1
}
set changed_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr { $x / $tile }]
  set row [expr { $y / $tile }]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if { [dict exists $changed_tiles [expr { $column + $dx }],[expr { $row + $dy }]] } {
        set near 1
      }
    }
  }
  if { !$near } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "ECO: [dict size $changed_nets] nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
