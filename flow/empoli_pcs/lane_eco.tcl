source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# RELEASED TOP ON THE EDITED LANE'S VIEWS
# The top starts from its release database after its ECO and check, with the parasitics that the
# check's final report extracted, and reads the edited lane's views (LANE_VIEWS). The lane's LEF
# is unchanged, so the top's cells and wires stay as they are unless the lane's new arcs leave a
# setup or hold miss at the top's own registers.
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set base $::env(ECO_BASE)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The lanes' arcs with the early derate of the release's hold rounds, for their views' late
# clock-to-output (eco.tcl)
set_timing_derate -early -cell_delay 0.90 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
report_worst_slack -max
report_worst_slack -min
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 1020 "Top on the edited lanes: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps."

# REPAIR, ONLY WHERE A MISS IS LEFT
# A miss is mended by new buffers on the top's nets, at most 50 cells, with every cell of the
# released top held as it is.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
if { $setup < 0.0 || $hold < 0.0 } {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  remove_fillers
  source $::env(PROJECT_ROOT)/flow/empoli_pcs/route_layers.tcl
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
  repair_timing -hold -hold_margin 7 -verbose
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend added $inst
    }
  }
  if { [llength $added] > 50 } {
    utl::error FLW 1021 "Top on the edited lanes: [llength $added] cells added, against at most 50."
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/lane_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 1022 "Top on the edited lanes: [llength $added] cells added."
} else {
  utl::info FLW 1022 "Top on the edited lanes: no miss, no cell added."
}
set_timing_derate -early -cell_delay 0.95 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
