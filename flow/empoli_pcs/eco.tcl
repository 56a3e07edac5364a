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
# Drivers whose slew comes within 15 ps of the limit are sized up (eco_slew.tcl), so that the ECO's
# own routing does not take them over it. The two misses of the first sign-off run were INVx1
# cells driving the striper's blocks along the band to lane 3.
source $::env(PROJECT_ROOT)/flow/empoli_pcs/eco_slew.tcl
repair_slew 15.0

# LANE CLOCK BALANCE
# The tree stage balances the lanes against the top's registers on placement estimates, which miss
# the band's detoured clock wires: on top-eco-2 the top's registers came 25 ps later once routed,
# while lanes 0 and 1 did not move, and the lanes lay 7 to 27 ps ahead of the top at the fast
# corner. On the extracted parasitics each lane now gets its trunk's Vt, its pin driver and the
# balance buffers in front of its clock pin that bring it nearest to the top's register mean at
# both corners. Arrivals are the midpoints of early and late at each corner, as in flat timing.
# A buffer's delay is the mean of the tree's balance buffers, measured here.
source $::env(PROJECT_ROOT)/flow/empoli_pcs/lane_arrival.tcl
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc pin_driver { inst_name pin_name } {
  set net [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set driver [[$net getNet] getFirstOutput]
  return [expr { $driver eq "NULL" ? "" : [$driver getInst] }]
}

proc lane_buffers { lane } {
  set buffers {}
  set inst_name $lane
  set pin_name clk
  while { 1 } {
    set driver [pin_driver $inst_name $pin_name]
    if { $driver eq "" || ![string match clk_balance_* [$driver getName]] } {
      return $buffers
    }
    lappend buffers $driver
    set inst_name [$driver getName]
    set pin_name A
  }
}

# The tree stage may have delayed the top rather than the lanes, so every balance buffer of the
# tree counts, those in front of the top's groups too.
set delay_slow {}
set delay_fast {}
foreach buffer [$block getInsts] {
  if { ![string match clk_balance_* [$buffer getName]] || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_L" } {
    continue
  }
  set input [get_pins [$buffer getName]/A]
  set output [get_pins [$buffer getName]/Y]
  lappend delay_slow [expr { [scene_midpoint $output slow] - [scene_midpoint $input slow] }]
  lappend delay_fast [expr { [scene_midpoint $output fast] - [scene_midpoint $input fast] }]
}
if { [llength $delay_slow] == 0 } {
  utl::error FLW 965 "ECO: no balance buffer in the clock tree to measure."
}
set buffer_slow [expr { [tcl::mathop::+ {*}$delay_slow] / [llength $delay_slow] }]
set buffer_fast [expr { [tcl::mathop::+ {*}$delay_fast] / [llength $delay_fast] }]
lassign [register_midpoint [top_register_pins]] top_slow top_fast
utl::info FLW 966 [format "ECO: top registers %.1f ps slow, %.1f ps fast; a balance buffer %.1f ps slow, %.1f ps fast." \
  $top_slow $top_fast $buffer_slow $buffer_fast]

# Where the lanes are aimed. On release-7 flat timing read the lanes 2.6 ps earlier at SS and
# 1.7 ps earlier at FF than this script's figures on the same layout, because the lane's register
# table comes from the lane alone; and the routing and the hold round that follow this step moved
# them a further 3.2 ps earlier at SS and 2.3 ps at FF (means over the lanes, from +0.4 to -5.7 ps).
# Each lane is therefore aimed that much after the top's register mean.
set aim_slow 5.8
set aim_fast 4.0
proc lane_error { slow fast } {
  return [expr { max(abs($slow - $::top_slow - $::aim_slow), abs($fast - $::top_fast - $::aim_fast)) }]
}

# Each lane's trunk and pin driver are then chosen on the extracted parasitics: every combination
# is tried in place, and the one whose lane lies nearest to its aim at both corners stays. A lane
# speeds up more from SS to FF than the top's registers do, by 13 to 16 ps on release-7, which no
# driver alone makes up. A trunk repeater taken from LVT to RVT (same footprint, so the routing
# stands) delays the lane by 7 to 10 ps at SS and by only 3 to 4 ps at FF, so up to three of the
# five repeaters, those nearest the gate, may change. A driver's own delay and the slew that it
# gives the pin (which the lane's registers follow) grow more at SS than at FF the smaller and the
# higher in Vt it is, so the drivers move a lane by different amounts at the two corners, in finer
# steps than a balance buffer.
# BUFx2 is left out: it would give the pin about 60 ps of slew at typical, the sign-off limit at a
# clock pin.
set pin_drivers {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L}
foreach lane $lanes {
  set driver [pin_driver $lane clk]
  if { $driver eq "" || ![string match clk_trunk_lane* [$driver getName]] } {
    utl::error FLW 985 "ECO: the clock pin of $lane is not driven by its trunk's pin driver."
  }
  set repeaters {}
  set stage $driver
  while { 1 } {
    set stage [pin_driver [$stage getName] A]
    if { $stage eq "" || ![string match clk_trunk_lane* [$stage getName]] } {
      break
    }
    set repeaters [linsert $repeaters 0 $stage]
  }
  set repeater_masters [lmap repeater $repeaters { [$repeater getMaster] getName }]
  if { [llength $repeaters] < 3 || [lsearch -not $repeater_masters BUFx12f_ASAP7_75t_L] >= 0 } {
    utl::error FLW 991 "ECO: the trunk of $lane is not three or more BUFx12f_ASAP7_75t_L repeaters: $repeater_masters"
  }
  set original [[$driver getMaster] getName]
  set best [list 0 $original]
  set best_error ""
  foreach count {0 1 2 3} {
    foreach repeater $repeaters index [lsearch -all $repeaters *] {
      set vt [expr { $index < $count ? "R" : "L" }]
      $repeater swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
    }
    foreach master $pin_drivers {
      $driver swapMaster [[ord::get_db] findMaster $master]
      set error [lane_error {*}[lane_midpoint $lane]]
      if { $best_error eq "" || $error < $best_error - 0.2 } {
        set best [list $count $master]
        set best_error $error
      }
    }
  }
  lassign $best count master
  foreach repeater $repeaters index [lsearch -all $repeaters *] {
    set vt [expr { $index < $count ? "R" : "L" }]
    $repeater swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
  }
  $driver swapMaster [[ord::get_db] findMaster $master]
  lassign [lane_midpoint $lane] slow fast
  utl::info FLW 986 [format "ECO: %s pin driver %s (was %s), %d trunk repeaters in RVT: %+.1f ps slow, %+.1f ps fast from the top." \
    $lane $master $original $count [expr { $slow - $top_slow }] [expr { $fast - $top_fast }]]
}

set balance_index 0
set rewired_nets {}
foreach lane $lanes {
  lassign [lane_midpoint $lane] slow fast
  set existing [llength [lane_buffers $lane]]
  set best 0
  set best_error ""
  for { set change [expr { -$existing }] } { $change <= 6 } { incr change } {
    set error [lane_error [expr { $slow + $change * $buffer_slow }] [expr { $fast + $change * $buffer_fast }]]
    if { $best_error eq "" || $error < $best_error - 0.5 } {
      set best $change
      set best_error $error
    }
  }
  utl::info FLW 967 [format "ECO: %s registers %+.1f ps slow, %+.1f ps fast from the top; %+d balance buffers, expected within %.1f ps of its aim." \
    $lane [expr { $slow - $top_slow }] [expr { $fast - $top_fast }] $best $best_error]

  for { set count 0 } { $count < -$best } { incr count } {
    set buffer [lindex [lane_buffers $lane] 0]
    set pin [[$block findInst $lane] findITerm clk]
    set upper [[$buffer findITerm A] getNet]
    set lower [$pin getNet]
    $pin disconnect
    $pin connect $upper
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
    lappend rewired_nets $upper
  }
  for { set count 0 } { $count < $best } { incr count } {
    set pin [[$block findInst $lane] findITerm clk]
    set net [$pin getNet]
    set box [$pin getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      clk_balance_eco_[incr balance_index]]
    $buffer setLocation [$box xMin] [expr { [$box yMax] + [ord::microns_to_dbu 1.0] }]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clk_balanced_eco_$balance_index]
    $delayed setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $pin connect $delayed
  }
}

# FIFO CLOCK WINDOW
# The tree stage puts each FIFO's clock as far ahead of the top's registers as keeps it 65 ps
# before the latest clk_lane sink, on placement estimates. Routed and extracted, FIFO 0 came 35 ps
# earlier than its estimate on release-1, and its clock set the skew. Each FIFO whose clock stands
# more than 72 ps before the latest sink at the slow corner gets buffers in front of its clock
# buffer until it is inside the release's skew target of 75 ps. The latest sink is the latest
# register of the top, or a lane's latest clock pin, which the lane's views give after its
# register mean. Arrivals are midpoints, as in flat timing.
set latest_sink 0.0
foreach pin [top_register_pins] {
  set latest_sink [expr { max($latest_sink, [get_property $pin arrival_max_rise] / 1.05) }]
}
foreach lane $lanes {
  set latest_sink [expr { max($latest_sink, [lindex [lane_arrival $lane] 0] + [lane_latest_offset]) }]
}
set fifo_floor [expr { $latest_sink - 72.0 }]
utl::info FLW 973 [format "ECO: latest clk_lane sink %.1f ps at the slow corner, FIFO clocks no earlier than %.1f ps." \
  $latest_sink $fifo_floor]
set fifo_index 0
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64"] {
  set name [get_full_name $macro]
  set pin [get_pins $name/rclk]
  for { set count 0 } { $count < 4 } { incr count } {
    set arrival [expr { [get_property $pin arrival_max_rise] / 1.05 }]
    if { $arrival >= $fifo_floor } {
      break
    }
    set clock_buffer [$block findInst ${name}_clkbuf]
    if { $clock_buffer eq "NULL" } {
      utl::error FLW 974 "ECO: no clock buffer ${name}_clkbuf in front of $name."
    }
    set input [$clock_buffer findITerm A]
    set net [$input getNet]
    lassign [$clock_buffer getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      clk_fifo_eco_[incr fifo_index]]
    $buffer setLocation $x [expr { $y + [ord::microns_to_dbu 0.27] }]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clk_fifo_delayed_eco_$fifo_index]
    $delayed setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
  }
  utl::info FLW 975 [format "ECO: %s clocked at %.1f ps slow, %.1f ps fast, %d buffers added." $name \
    [expr { [get_property $pin arrival_max_rise] / 1.05 }] [expr { [get_property $pin arrival_min_rise] / 0.95 }] $count]
}

# SERDES INPUT HOLD
# Ports are timed from the register nearest the mean clock arrival of the session's registers. In
# flat timing across both levels that reference lies in a lane and at the fast corner stands up to
# 15 ps earlier than the top's, and on release-1 serdes_rx_data_l3[16] missed hold there by 0.5 ps
# while the top on the lanes' views read +5.6 ps. Hold is repaired here against a SerDes port delay
# 15 ps earlier, as the flow does for the link layer's inputs. The reference register is the one
# that the final constraints name for these ports.
set channel [open $base/6_final.sdc]
set constraints [read $channel]
close $channel
if { ![regexp {set_input_delay \S+ -clock \[get_clocks \{clk_lane\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{serdes_rx_data_l} \
       $constraints -> reference] } {
  utl::error FLW 976 "ECO: no minimum input delay on the SerDes inputs in $base/6_final.sdc."
}
set_input_delay -15 -min -clock clk_lane -reference_pin [get_pins $reference] [get_ports {serdes_rx_data_l*}]

# HOLD
# Hold repair at the sign-off run's fast-corner parasitics, with the flow's margin.
# A lane's views carry one delay for each arc, the late one, so the top takes a lane's early
# clock-to-output as the late figure less the 5% derate. Flat timing takes the early path inside
# the lane: on release-7 the fast view gave 205.2 ps from the lane's clock pin to rx_block[4],
# where flat timing gave 199.1 ps, and the view's pin load cost 1.5 ps more at the pin driver, so
# that the top read +11.4 ps of hold on u_rx_deskew.in_block[4] and flat timing +2.9 ps. That is
# an early derate of about 0.915 on the lanes' arcs; the hold rounds use 0.90 on them.
set_timing_derate -early -cell_delay 0.90 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_timing_derate -early -cell_delay 0.95 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]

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
# A lane pin that lost its balance buffers hangs on the net above them, whose wire ends elsewhere.
foreach net $rewired_nets {
  dict set changed_nets [$net getName] $net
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
