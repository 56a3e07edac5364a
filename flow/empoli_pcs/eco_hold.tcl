# HOLD ON THE ROUTED LAYOUT
# The ECO repairs hold on the parasitics of the layout before its changes, and its routing and the
# marker round then move some nets: sign-off of top-eco-6 read -2.0 ps at FF on one input of FIFO 3
# (u_rx_deskew.in_block[258] to wdata_in[58]), which the ECO had left with its 10 ps margin. The
# layout is timed here on the extraction of the ECO's final report and hold is repaired at both corners with a
# margin of 7 ps: the release's target is +5 ps in flat timing, which read 1.4 ps worse than the top
# on its lanes' views in release-2 (+5.5 against +6.9 ps). With the flow's 10 ps it took 110 hold
# buffers for 120 endpoints, one of them below 0, and the top's count then passed its target of
# 1,700. Slew is repaired after the hold round, as in the ECO. The nets of every new, resized or
# moved cell and of the cells within 5 um of one are routed again.
# Sourced by eco_markers.tcl after its check, with the database and the Liberty loaded and the nets
# of the check's markers in ::eco_marker_nets, which are routed again here too.
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The parasitics that the ECO's final report extracted. Extracting in this session instead left
# the router with over 500,000 markers on the nets routed again (top-eco-hold-1, stopped).
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min

set hold_before {}
foreach inst [$block getInsts] {
  dict set hold_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set hold_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^hold\d+$}]]
remove_fillers
global_route -start_incremental
# The lanes' arcs with the early derate of the ECO's hold repair (eco.tcl), for their views' late
# clock-to-output.
set_timing_derate -early -cell_delay 0.90 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
repair_timing -hold -hold_margin 7 -verbose
set_timing_derate -early -cell_delay 0.95 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
set added [expr { [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^hold\d+$}]] - $hold_count }]
utl::info FLW 988 "ECO hold: $added hold buffers on the extracted layout."
# Slew with the ECO's margin of 15 ps: the nets that this round routes again are not extracted
# again before sign-off (top-signoff-9 read 322.7 ps at _24164_/Y after the round, against the
# limit of 320 ps).
source $::env(PROJECT_ROOT)/flow/empoli_pcs/eco_slew.tcl
repair_slew 15.0

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $hold_before $name] && [lindex [dict get $hold_before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set tile [ord::microns_to_dbu 5.0]
set changed_tiles {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $hold_before $name] && [dict get $hold_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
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
foreach name $::eco_marker_nets {
  set net [$block findNet $name]
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 989 "ECO hold: [dict size $changed_nets] nets to route again, [llength $::eco_marker_nets] of markers among them."
global_route -end_incremental
if { [dict size $changed_nets] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_route_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
