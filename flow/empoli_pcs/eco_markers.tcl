source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTER CHECK ON THE ECO'S LAYOUT
# Sign-off runs the router's own check afresh on the routed layout. On top-eco-3 it found a corner
# spacing marker on M4 between two nets that the ECO's detailed route had left clean. Every net of
# a marker loses its wires and is routed again, in the one detailed route of the hold round that
# follows (eco_hold.tcl), and the layout is checked once more for the record. A check of the whole
# die also reports false markers at the edges of its own tiles, about two hundred here, which
# sign-off leaves out; their nets are routed again too, which does no harm, and sign-off's routing
# check judges what is left. In top-eco-6 two rounds of their own took 390 markers to 216 and then
# to 210, 26 minutes each, and the hold round's detailed route took as long again: one route now
# serves all three.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/empoli_pcs/route_layers.tcl

proc marker_nets { report } {
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if { [regexp {^net:(.+)$} $source -> name] } {
        dict set nets $name 1
      }
    }
  }
  close $handle
  return [dict keys $nets]
}

proc check_markers { round } {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_markers_$round.rpt
  drt::check_drc -output_file $report -marker_name eco_markers_$round
  set names [marker_nets $report]
  set count [[$block findMarkerCategory eco_markers_$round] getMarkerCount]
  utl::info FLW 980 "ECO markers: round $round, $count markers on [llength $names] nets."
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 982 "ECO markers: no net $name in the database."
    }
  }
  return $names
}

set ::eco_marker_nets [check_markers 0]
source $::env(PROJECT_ROOT)/flow/empoli_pcs/eco_hold.tcl
check_markers 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
