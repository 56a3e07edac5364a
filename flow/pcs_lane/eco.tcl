source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED LANE WITH ITS EXTRACTED PARASITICS
# The functional ECO starts from the release's routed lane as the frozen scripts rebuild it, with
# the parasitics that its final report extracted. New nets have none until they are routed, so the
# repairs below see them without wire, which is the pessimistic side for hold.
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set base $::env(ECO_BASE)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# The edit list from the frozen and the patched synthesis netlists (eco_cones.py)
source $::env(ECO_EDITS)

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set ::eco_before $before

remove_fillers
source $::env(PROJECT_ROOT)/flow/pcs_lane/route_layers.tcl
global_route -start_incremental

# NETS OF THE EDIT LIST
# A reference is a new net, an existing register's output, a port, or a constant from a tie cell
# of the ECO's own.
proc odb_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net { reference } {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      set inst [$block findInst [odb_name $name]]
      if { $inst eq "NULL" } {
        utl::error FLW 1001 "ECO: register $name is not in the routed lane."
      }
      set net [[$inst findITerm $pin] getNet]
      if { $net eq "NULL" } {
        utl::error FLW 1002 "ECO: $name/$pin has no net."
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        utl::error FLW 1003 "ECO: no net on port $name."
      }
      return [$bterm getNet]
    }
    constant {
      set cell [expr { $name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
      set tie_name eco_tie_$name
      set net [$block findNet $tie_name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $tie_name]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $tie_name]
        [$tie findITerm [expr { $name ? "H" : "L" }]] connect $net
      }
      return $net
    }
  }
  utl::error FLW 1004 "ECO: reference $reference not understood."
}

# OLD LOGIC OF THE CHANGED REGISTERS
# Each changed register's input leaves its old net for the new cone's. What then drives nothing is
# removed, back to the first cell that still has another load: the old cone and its buffers.
set removed {}
set orphans {}
set rewired {}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  set inst [$block findInst [odb_name $name]]
  dict set rewired [$inst getName] 1
  if { $inst eq "NULL" } {
    utl::error FLW 1005 "ECO: register $name is not in the routed lane."
  }
  set iterm [$inst findITerm $pin]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}
foreach name $eco_removed_flops {
  set inst [$block findInst [odb_name $name]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" } {
      lappend orphans [$iterm getNet]
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

proc load_count { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Nets are kept by name, since a net may come up twice and a destroyed one must not be touched.
set orphans [lsort -unique [lmap net $orphans { $net getName }]]
while { [llength $orphans] } {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if { $net eq "NULL" || [load_count $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|ICG)} $master] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend orphans [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# NEW CELLS
set added {}
set port_loads {}
foreach entry $eco_cells {
  lassign $entry name cell connections
  set master [$db findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 1006 "ECO: no cell $cell."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_net $reference]
    if { [lindex $reference 0] eq "port" } {
      lappend port_loads [$inst findITerm $pin]
    }
  }
  lappend added $inst
}

# New registers are scan flops of their synthesized drive and Vt, as the scan stage makes them
set new_flops {}
foreach entry $eco_new_flops {
  lassign $entry name cell data output
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $cell -> drive vt] } {
    utl::error FLW 1007 "ECO: new register $name is a $cell."
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [odb_name $name]]
  [$flop findITerm D] connect [eco_net $data]
  [$flop findITerm QN] connect [eco_net $output]
  lappend added $flop
  lappend new_flops $flop
}
foreach inst [$block getInsts] {
  if { [string match eco_tie_* [$inst getName]] } {
    lappend added $inst
  }
}
utl::info FLW 1010 "ECO: [llength $added] cells added, [llength $removed] removed."

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells that it connects to. Cells joined
# only to other new cells take theirs over a few rounds.
proc connected_places { inst } {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst ne $inst && [$other_inst isPlaced] } {
        lappend places [$other_inst getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [$box xMin] [$box yMin]]
    }
  }
  return $places
}

for { set round 0 } { $round < 4 } { incr round } {
  foreach inst $added {
    set places [connected_places $inst]
    if { [llength $places] == 0 } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    $inst setLocation [expr { $sum_x / [llength $places] }] [expr { $sum_y / [llength $places] }]
    $inst setPlacementStatus PLACED
  }
}

# SPREAD
# The new cells mostly connect to one another, so their first places fall on a few spots: in the
# first routed try 255 of the 603 violations left lay in one 5 um square of the gearbox, where 101
# new cells stood. With every cell of the routed lane locked, the global placer spreads the new
# ones into the free area around those spots.
set new_cells_all $added
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -skip_initial_place -skip_io -density 0.70 -pad_left 2 -pad_right 2
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# CLOCK AND SCAN OF THE NEW FLOPS
# A new flop joins the leaf of the nearest flop on the ungated clock, and enters the scan chains
# just ahead of that flop, so that the leaf's arrival serves the link's hold too. Its scan enable
# is taken from the enable's buffer tree below (PORT LOADS). On the port's own net it lengthened the
# lane's scan_en input, and the top's sign-off read 321.9 ps of slew against 320 on the top's
# scan-enable net that also drives the lanes' pins.
proc ungated { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A flop at the head of a chain is passed over, so that no port's net gains a load.
proc from_port { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 1
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set ungated_flops {}
set enable_pins {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0 } {
    set clock [[$inst findITerm CLK] getNet]
    set chain [[$inst findITerm SI] getNet]
    if { $clock ne "NULL" && [ungated $clock] && $chain ne "NULL" && ![from_port $chain] } {
      lappend ungated_flops $inst
    }
  }
}

foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set nearest ""
  set best 0
  foreach other $ungated_flops {
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $other
      set best $distance
    }
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  lappend enable_pins [$flop findITerm SE]
  dict set rewired [$nearest getName] 1
  set scan_in [$nearest findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $chain_net
  $scan_in connect [[$flop findITerm QN] getNet]
  lappend ungated_flops $flop
  utl::info FLW 1011 "ECO: [$flop getName] on [[[$flop findITerm CLK] getNet] getName], ahead of [$nearest getName] in its chain."
}

# PORT LOADS
# A new pin that takes an input port (the reset, the new flops' scan enable) moves from the port's
# own net to a net of the port's buffer tree. In the first tries the port's net was routed again from the north edge
# to the gearbox. The nearest net then put four levels of the tree in front of the new logic, and
# sign-off read +50 ps from rst to u_rx_gearbox.beat_first at SS (the port has 40% of the period).
# Each net below the port's own is now weighed by its late arrival at SS plus 1.5 ps for each um to
# the pin.
proc buffer_tree_nets { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" && [lsearch -exact $nets $output] < 0 } {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# The late arrival at the net's first old load, since a port has no arrival of its own in OpenSTA
proc net_arrival { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [dict exists $::eco_before [[$iterm getInst] getName]] } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return 1e9
}

proc tree_net { port_net x y } {
  set chosen ""
  set best 0
  foreach net [lrange [buffer_tree_nets $port_net] 1 end] {
    set nearest ""
    foreach other [$net getITerms] {
      if { ![$other isInputSignal] || [lsearch -exact $::new_cells_all [$other getInst]] >= 0 } {
        continue
      }
      lassign [[$other getInst] getLocation] other_x other_y
      set distance [ord::dbu_to_microns [expr { abs($other_x - $x) + abs($other_y - $y) }]]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest eq "" } {
      continue
    }
    set cost [expr { [net_arrival $net] + 1.5 * $nearest }]
    if { $chosen eq "" || $cost < $best } {
      set chosen $net
      set best $cost
    }
  }
  return [list $chosen $best]
}

foreach iterm $port_loads {
  lassign [[$iterm getInst] getLocation] x y
  lassign [tree_net [$iterm getNet] $x $y] chosen best
  $iterm disconnect
  $iterm connect $chosen
  utl::info FLW 1016 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$chosen getName], weighed [format %.1f $best] ps."
}

# The new flops' scan enables share a buffer of their own on the enable's tree. Taken straight from
# a net of the tree, which is held below, they stood 4 to 11 ps under hold in lane-eco-17, and the
# hold repair had no net of theirs to buffer.
set sum_x 0
set sum_y 0
foreach iterm $enable_pins {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr { $sum_x / [llength $enable_pins] }]
set y [expr { $sum_y / [llength $enable_pins] }]
lassign [tree_net [[lindex $enable_pins 0] getNet] $x $y] chosen best
set enable_net [odb::dbNet_create $block eco_scan_enable]
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_scan_enable_buffer]
[$enable_buffer findITerm A] connect $chosen
[$enable_buffer findITerm Y] connect $enable_net
$enable_buffer setLocation $x $y
$enable_buffer setPlacementStatus PLACED
foreach iterm $enable_pins {
  $iterm disconnect
  $iterm connect $enable_net
}
utl::info FLW 1016 "ECO: eco_scan_enable_buffer/A on [$chosen getName], weighed [format %.1f $best] ps, for [llength $enable_pins] scan enables."

# TIMING OF THE NEW LOGIC
# Only new nets and cells may change: every cell and net of the routed lane is held as it is, so
# that the repairs act on the ECO's own paths alone. Old endpoints keep the slack that the release
# signed off, some of them under the repair margin. The old flops whose input moved to a new net
# stay free, so that a hold buffer can be put in front of that input.
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && ![dict exists $rewired [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![string match eco_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# PLACEMENT
# The cells of the routed lane are locked while the new ones are legalized among them, a site
# apart from their neighbours, which leaves their pins room.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_cells $inst
  }
}
set_placement_padding -instances [get_cells [lmap inst $new_cells { $inst getName }]] -left 1 -right 1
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
check_placement

# WIRES OF THE CHANGED NETS
# Only the nets of new cells lose their wires and are routed again: the old nets that gained a
# load, the new cones' nets, and the leaves and scan nets of the new flops. In the first tries the
# nets of every cell within 2 or 5 um of a new one were routed again too, nearly 5,000 long nets
# among them, and the router then found pins far from any new cell without an access point
# (DRT-1231) and ended on 462 spacing violations.
set changed_nets {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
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
utl::info FLW 1012 "ECO: [dict size $changed_nets] nets to route again."

# The router checks its markers across the whole lane in its later passes and rips up nets there,
# far from the ECO, whose pins it then finds without an access point: it stopped on each try at a
# pin of u_decoder.u_kes.theta[6][6], then of u_rx_gearbox.beat_data[24] and
# u_decoder.u_correct.window[289] (DRT-1231), each within a few um of a marker that the router's
# own check finds on the release's layout (377 of them, most at the edges of its tiles, which
# sign-off does not count). Running the route again in the same session left 462 and 603
# violations. The signal nets of every cell within 2 um of such a marker are routed again from the
# start, clock nets aside, so that the router has their pins' access points.
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_markers_before.rpt -marker_name eco_before
set tile [ord::microns_to_dbu 2.0]
set cells_by_tile {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [string match FILL* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  for { set x [expr { [$box xMin] / $tile }] } { $x <= [$box xMax] / $tile } { incr x } {
    for { set y [expr { [$box yMin] / $tile }] } { $y <= [$box yMax] / $tile } { incr y } {
      dict lappend cells_by_tile $x,$y $inst
    }
  }
}
set report [open $::env(REPORTS_DIR)/eco_markers_before.rpt]
set marker_count 0
set marker_cells {}
foreach line [split [read $report] "\n"] {
  if { ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
    continue
  }
  incr marker_count
  set column [expr { [ord::microns_to_dbu $x0] / $tile }]
  set row [expr { [ord::microns_to_dbu $y0] / $tile }]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr { $column + $dx }],[expr { $row + $dy }]
      if { [dict exists $cells_by_tile $key] } {
        foreach inst [dict get $cells_by_tile $key] {
          dict set marker_cells [$inst getName] $inst
        }
      }
    }
  }
}
close $report

proc clock_net { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] in {CLK GCLK} } {
      return 1
    }
  }
  return 0
}

set marker_nets {}
dict for {name inst} $marker_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![clock_net $net] } {
      dict set marker_nets [$net getName] $net
    }
  }
}
dict for {name net} $marker_nets {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 1017 "ECO: $marker_count router markers on the layout, [dict size $marker_nets] nets of [dict size $marker_cells] cells near them routed again."
global_route -end_incremental

if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 } message] } {
  set log [open $::env(LOG_DIR)/7_eco.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  utl::error FLW 1013 "ECO: detailed route stopped ($message) at [lmap {line pin} $pins { set pin }]."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHANGES FOR THE RECORD
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $report "removed [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  $name"
}
set new_names {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && ![string match FILLER* [$inst getName]]
       && ![string match *TAPCELL* [$inst getName]] } {
    lappend new_names "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts $report "added [llength $new_names]"
foreach line [lsort $new_names] {
  puts $report "  $line"
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

# The database is written for a look at the layout, and the stage still fails on any violation left.
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if { $violations } {
  utl::error FLW 1015 "ECO: $violations routing violations left (eco_route_drc.rpt)."
}
