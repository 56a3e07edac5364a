set block [ord::get_db_block]

# The first net upstream of an instance that a cell other than a buffer or inverter drives
proc tree_root_net { inst } {
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      return $net
    }
  }
}

# FIFO CLOCKS
# Each FIFO gets a buffer of its own beside its clock pins, driven from the net that feeds the
# nearest leaf buffer of the tree that its pins were taken from. A clock pin loads 25 fF, so the
# two pins of a macro do not go onto a leaf net.
set fifos {}
foreach held $::top_fifo_clocks {
  lassign $held name pin net_name
  dict lappend fifos $name $pin
  dict set fifo_roots $name $net_name
}
dict for {name pins} $fifos {
  set root_name [dict get $fifo_roots $name]
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]

  set nearest ""
  set best 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set leaf [$driver getInst]
    if { ![regexp {^BUF} [[$leaf getMaster] getName]] } {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if { [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $flops == 0 || [[tree_root_net $leaf] getName] ne $root_name } {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 943 "No register leaf buffer under $root_name for $name."
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clkbuf]
  set side [expr { [$macro getOrient] eq "MY" ? -3.0 : 3.0 }]
  $buffer setLocation [expr { $pin_x - [ord::microns_to_dbu $side] }] $pin_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_clk]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  foreach pin $pins {
    [$macro findITerm $pin] connect $leaf_net
  }
  utl::info FLW 944 "Clock tree: $name $pins on [$buffer getName], beside leaf [$nearest getName]\
    on [$parent getName]."
}
# LANE GATES
# The lane gates rejoin the clock port's net. Their lane pins join the trunk below.
foreach held $::top_lane_clocks {
  lassign $held name pin net_name
  if { $pin eq "CLK" } {
    [[$block findInst $name] findITerm $pin] connect [$block findNet $net_name]
  }
}

global_connect
detailed_placement

# CONSTRAINTS WHILE THE TREE CHANGES
# Port delays count from the register nearest the mean clock arrival, which the constraints pick
# when they are read with the tree built, and a delay with such a reference can't be replaced in
# the same session. They are read here without it and again once the tree is final, just before
# timing repair. Read with the tree at the start of this hook, as before, the reference was picked
# before the balance moved the registers by up to 60 ps, and repair worked against another
# register than sign-off's: ll_tx_data[18] carried 7 hold buffers and 52.6 ps of hold slack at FF
# against sign-off's reference (top-cts-19).
set ::clock_tree_built 0
read_sdc $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK WIRES
# Every clock wire of the top's own tree is cut to 60 um. The lane clocks are not on it yet.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# LANE CLOCK TRUNK
# Each lane gate stands by the root at the band's west end and drives its lane's clock pin at the
# middle of the lane's north edge through five repeaters. The four paths follow an H-tree from the
# gates: east along the band's lowest rows to the band's centre, on to the quarter point between
# two lanes' pins and from there to the pin. Lanes 0 and 1 turn west at the centre and lanes 2 and
# 3 go on east, and the quarter point lies midway between its two lanes, so every path has the same
# length (about 298 um) and the same segments: three from the gate to the centre, two from there to
# the quarter point and one to the pin. Every lane therefore has the same wire and cell delay at
# every corner. Before, the gated clocks ran straight to their lanes, lane 3's 280 um of wire
# against lane 0's 40 um, and the nearer lanes made up the difference with balance buffers, whose
# cell delay shrinks at the fast corner more than lane 3's wire delay (lane 3 was 20.8 ps early at
# SS and 3.0 ps late at FF in flat timing of release-2). The segments are routed on M6 and M7 with
# twice the width and spacing (route_layers.tcl). A repeater's net must not share its name, or a
# parasitics reader takes the net's nodes NET:N for the repeater's pins (STA-1652, top-route-6).
#
# A sixth cell, the pin driver, stands right above each lane's clock pin. Without it the last
# repeater drove 41 um of wire into the pin, a delay of wire alone: 14 to 18 ps at SS and 14 to 16
# ps at FF once routed, with 48 to 60 ps of slew at the pin at both corners (top-route-6, extracted
# again). The lanes' own tree runs 1.54 times slower at SS than at FF, and the top's registers 1.82
# times, so a lane whose path to its pin is slowed alike at both corners ends early at SS and late
# at FF (attempt 1: -5 to -7 ps at SS, +24 to +27 ps at FF). The pin driver is a small RVT buffer:
# its own delay and the slew that it gives the pin (about 67 ps at SS, 42 at typical, 29 at FF)
# both grow more at SS than at FF, and a lane's registers follow the pin's slew (the views'
# latency table), so the lanes gain at SS what they need against the top.
set trunk_cell BUFx12f_ASAP7_75t_L
set pin_driver_cell BUFx3_ASAP7_75t_R
set band_bottom 0
set lane_pins {}
foreach lane {0 1 2 3} {
  set iterm [[$block findInst u_lane$lane] findITerm clk]
  set box [$iterm getBBox]
  dict set lane_pins $lane [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yMax]]]
  set band_bottom [expr { max($band_bottom, [ord::dbu_to_microns [[[$block findInst u_lane$lane] getBBox] yMax]]) }]
}
set quarter_west [expr { ([lindex [dict get $lane_pins 0] 0] + [lindex [dict get $lane_pins 1] 0]) / 2 }]
set quarter_east [expr { ([lindex [dict get $lane_pins 2] 0] + [lindex [dict get $lane_pins 3] 0]) / 2 }]
set centre [expr { ($quarter_west + $quarter_east) / 2 }]

# The point at a distance along a path that runs first vertically, then horizontally
proc path_point { x0 y0 x1 y1 distance } {
  set rise [expr { abs($y1 - $y0) }]
  if { $distance <= $rise } {
    return [list $x0 [expr { $y0 + ($y1 > $y0 ? $distance : -$distance) }]]
  }
  set run [expr { $distance - $rise }]
  return [list [expr { $x0 + ($x1 > $x0 ? $run : -$run) }] $y1]
}

set ::trunk_nets {}
foreach lane {0 1 2 3} {
  set gate [$block findInst u_clock_control.u_gate_lane$lane.u_cell]
  set gate_net [[$gate findITerm GCLK] getNet]
  if { $gate_net eq "NULL" } {
    utl::error FLW 955 "The gate of lane $lane drives no net."
  }
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [ord::dbu_to_microns $gate_x]
  set gate_y [ord::dbu_to_microns $gate_y]
  # Each lane's repeaters take a row of their own in the band's lowest rows
  set row_y [expr { $band_bottom + 0.54 + 0.27 * $lane }]
  set quarter [expr { $lane < 2 ? $quarter_west : $quarter_east }]
  set first_leg [expr { abs($gate_y - $row_y) + ($centre - $gate_x) }]
  set points {}
  foreach part {1 2} {
    lappend points [path_point $gate_x $gate_y $centre $row_y [expr { $first_leg * $part / 3.0 }]]
  }
  lappend points [list $centre $row_y]
  lappend points [list [expr { ($centre + $quarter) / 2 }] $row_y]
  lappend points [list $quarter $row_y]

  set driver_net $gate_net
  set length 0.0
  set previous [list $gate_x $gate_y]
  set index 0
  foreach point $points {
    incr index
    lassign $point x y
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clk_trunk_lane${lane}_$index]
    $repeater setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block clk_trunk_net_lane${lane}_$index]
    $driver_net setSigType CLOCK
    [$repeater findITerm Y] connect $driver_net
    lappend ::trunk_nets $driver_net
    set length [expr { $length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    set previous $point
  }
  lappend ::trunk_nets $gate_net
  # The pin driver stands in the lane's trunk row right above its clock pin
  lassign [dict get $lane_pins $lane] pin_x pin_y
  incr index
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $pin_driver_cell] clk_trunk_lane${lane}_$index]
  $driver setLocation [ord::microns_to_dbu [expr { $pin_x - 0.5 }]] [ord::microns_to_dbu $row_y]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $driver_net
  set pin_net [odb::dbNet_create $block clk_trunk_net_lane${lane}_$index]
  $pin_net setSigType CLOCK
  [$driver findITerm Y] connect $pin_net
  [[$block findInst u_lane$lane] findITerm clk] connect $pin_net
  set length [expr { $length + abs($pin_x - [lindex $previous 0]) + abs($pin_y - [lindex $previous 1]) }]
  utl::info FLW 956 [format "Clock trunk: lane %d through %d repeaters and its pin driver, %.1f um from its gate at (%.1f, %.1f) to its pin at (%.1f, %.1f)." \
    $lane [expr { $index - 1 }] $length $gate_x $gate_y $pin_x $pin_y]
}
create_ndr -name clk_trunk -spacing {M6:0.064 M7:0.064} -width {M6:0.064 M7:0.064}
foreach net $::trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK BALANCE
# The tree builder's balance across clock gates leaves the registers behind some gates hundreds of
# picoseconds early, and the lanes are not in its tree at all. A lane's registers are clocked at
# its clock pin's arrival plus the lane's own mean register arrival, which its views give for each
# corner and for the slew at the pin. The top's groups are brought to the latest one at the slow
# corner by buffers at their entries: a synthesized clock gate's clock input, or the first pin
# below the datapath gate or the top root. Their make-up is alike, so they agree at the fast corner
# too. A lane's clock runs mostly through cells inside the lane, and the top's through long wires
# along the band, so a lane speeds up more at the fast corner than the top's tree. In top-cts-8,
# balanced at the slow corner alone, the lanes came out 27 to 56 ps ahead of the top at the fast
# corner. Each lane therefore gets the number of buffers that brings it nearest to the top's mean
# register arrival at both corners.
source $::env(PROJECT_ROOT)/flow/empoli_pcs/lane_arrival.tcl
set delay_cell BUFx2_ASAP7_75t_L

# GROUPS
# A group is the registers behind one synthesized clock gate, or those behind the datapath gate
# alone, or the ungated ones. Its delay goes in at the highest pin above all its registers that
# no other group's register lies behind.
set groups {}
dict for {entry group} [register_groups [top_register_pins] clk_lane_top_root \
    {u_clock_control.u_gate_datapath.u_cell datapath}] {
  dict set groups $entry [lindex $group 1]
}
foreach lane {0 1 2 3} {
  dict set groups [list u_lane$lane clk] lane
}
utl::info FLW 947 "Clock balance: [dict size $groups] groups of clk_lane registers, lanes included."

# Mean register arrival of a group at the slow and the fast corner, midway between early and late
proc group_arrival { entry pins } {
  if { $pins eq "lane" } {
    return [lane_arrival [lindex $entry 0]]
  }
  return [register_arrival $pins]
}

# The arrival of every group, and the latest top group and the top's register mean at each corner
proc measure_groups { groups } {
  set arrivals {}
  set latest ""
  set count 0
  set late_sum 0.0
  set early_sum 0.0
  dict for {entry pins} $groups {
    lassign [group_arrival $entry $pins] late early
    dict set arrivals $entry [list $late $early]
    if { $pins eq "lane" } {
      continue
    }
    if { $latest eq "" || $late > $latest } {
      set latest $late
    }
    set weight [llength $pins]
    incr count $weight
    set late_sum [expr { $late_sum + $weight * $late }]
    set early_sum [expr { $early_sum + $weight * $early }]
  }
  return [list $arrivals $latest [expr { $late_sum / $count }] [expr { $early_sum / $count }]]
}

proc report_balance { groups } {
  lassign [measure_groups $groups] arrivals latest mean_late mean_early
  set top_late {}
  dict for {entry pins} $groups {
    if { $pins ne "lane" } {
      lappend top_late [lindex [dict get $arrivals $entry] 0]
    }
  }
  puts [format "Balance: top groups from %.1f to %.1f ps at the slow corner, register mean %.1f ps slow, %.1f ps fast" \
    [tcl::mathfunc::min {*}$top_late] $latest $mean_late $mean_early]
  foreach lane {0 1 2 3} {
    lassign [dict get $arrivals [list u_lane$lane clk]] late early
    puts [format "Balance: u_lane$lane registers %.1f ps slow (%+.1f), %.1f ps fast (%+.1f)" \
      $late [expr { $late - $mean_late }] $early [expr { $early - $mean_early }]]
  }
}

# The worse of a lane's two offsets from the top's register mean
proc lane_error { late early mean_late mean_early } {
  return [expr { max(abs($late - $mean_late), abs($early - $mean_early)) }]
}

# The top's groups are brought within 8 ps of the latest one as it stood before the balance, and
# each lane to the number of buffers that gives it the smallest worse offset from the top's
# register mean, which rises to that target as the top's groups move. A buffer's delay at each
# corner is taken from the last one that went in front of a lane. When nothing else moves, the
# whole top is delayed at the datapath gate and the root buffer if that brings the worst lane
# nearer to the top, and its target moves with it; the step's delay at each corner is taken from
# the last such step (24 and 12 ps before the first, as in top-cts-24).
report_balance $groups
set ::clock_balance_buffers 0
set buffer_late 15.0
set buffer_early 8.0
set top_late 24.0
set top_early 12.0
set target [lindex [measure_groups $groups] 1]
set step 0
while { $step < 80 } {
  lassign [measure_groups $groups] arrivals latest mean_late mean_early
  set moved {}
  set delayed_lanes {}
  dict for {entry pins} $groups {
    lassign [dict get $arrivals $entry] late early
    if { $pins ne "lane" } {
      if { $target - $late > 8.0 } {
        delay_pin {*}$entry $delay_cell
        lappend moved [join $entry /]
      }
      continue
    }
    set now [lane_error $late $early $mean_late $mean_early]
    set next [lane_error [expr { $late + $buffer_late }] [expr { $early + $buffer_early }] $mean_late $mean_early]
    if { $next < $now } {
      delay_pin {*}$entry $delay_cell 1.0
      lappend delayed_lanes $entry
      lappend moved [join $entry /]
    }
  }
  set top_delayed 0
  if { $moved eq "" } {
    set worst_now 0.0
    set worst_next 0.0
    dict for {entry pins} $groups {
      if { $pins ne "lane" } {
        continue
      }
      lassign [dict get $arrivals $entry] late early
      set worst_now [expr { max($worst_now, [lane_error $late $early $mean_late $mean_early]) }]
      set worst_next [expr { max($worst_next, [lane_error $late $early [expr { $mean_late + $top_late }] \
        [expr { $mean_early + $top_early }]]) }]
    }
    if { $worst_next < $worst_now - 0.5 } {
      delay_pin u_clock_control.u_gate_datapath.u_cell CLK $delay_cell
      delay_pin clk_lane_top_root A $delay_cell
      set target [expr { $target + $top_late }]
      set top_delayed 1
      lappend moved top
    }
  }
  if { $moved eq "" } {
    break
  }
  puts [format "Balance step %d: target %.1f ps, top mean %.1f ps slow and %.1f ps fast, delayed %s" \
    $step $target $mean_late $mean_early [join $moved {, }]]
  estimate_parasitics -placement
  if { $top_delayed } {
    lassign [measure_groups $groups] - - new_mean_late new_mean_early
    set top_late [expr { $new_mean_late - $mean_late }]
    set top_early [expr { $new_mean_early - $mean_early }]
  }
  foreach entry $delayed_lanes {
    lassign [dict get $arrivals $entry] late early
    lassign [group_arrival $entry lane] new_late new_early
    set buffer_late [expr { $new_late - $late }]
    set buffer_early [expr { $new_early - $early }]
  }
  incr step
}
if { $step == 80 } {
  utl::error FLW 945 "The clk_lane groups are still apart after 80 balance steps."
}
report_balance $groups
utl::info FLW 948 "Clock balance: $::clock_balance_buffers buffers in $step steps."

# Feeds a FIFO's buffer or a port group's entry from the given net through the feeder beside the
# net's driver. The feeder's net must not share the feeder's name: parasitics name a net's nodes NET:N, which a reader takes
# for the pin N of an instance of that name (STA-1652 on every node of the net in top-cts-17).
proc feed_from { feeder net } {
  [$feeder findITerm A] disconnect
  [$feeder findITerm A] connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $feeder setLocation $x [expr { $y + [ord::microns_to_dbu 0.27] }]
  $feeder setPlacementStatus PLACED
}

# PORT REGISTERS
# The link layer's port delays count from the register nearest the top's mean register arrival,
# and OpenSTA credits no common clock path between that reference and a port register. An input's
# hold check therefore sets the reference's early arrival (0.95 of it) against the capturing
# register's late one (1.05 of it): with both at the mean, 49 ps apart at SS. The striper's input
# registers took 901 hold buffers in release-1 and still 862 at the mean (top-cts-18). A group that
# holds mostly input registers is brought to 0.95 / 1.05 of that register's arrival at both
# corners, so that its late arrival meets the reference's early one; a group of output registers
# is brought to the reference's arrival itself. A group that comes later is fed from a net higher
# up the tree through a feeder beside that net's driver, the net that with buffers at the group's
# entry brings it nearest; one that comes earlier gets those buffers alone. The tree's levels lie
# 25 to 50 ps apart at SS, so the nearest level alone left the input group 17.9 ps off
# (top-cts-20). The nets tried stop at the datapath gate, which must still stop these registers.
proc port_net { net direction } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [string match ll_* [$bterm getName]] } {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      if { $direction eq "in" && [$iterm isOutputSignal] } {
        set next [[$inst findITerm A] getNet]
      } elseif { $direction eq "out" && [$iterm isInputSignal] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}
# 1 for a register behind a link-layer input, 2 for one in front of an output, 0 for neither
proc port_register { pin } {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set data [$inst findITerm D]
  set output [$inst findITerm QN]
  if { $data ne "NULL" && [port_net [$data getNet] in] } {
    return 1
  }
  if { $output ne "NULL" && [port_net [$output getNet] out] } {
    return 2
  }
  return 0
}
proc port_error { late early mean_late mean_early } {
  return [expr { max(abs($late - $mean_late), abs($early - $mean_early)) }]
}

set port_groups {}
dict for {entry pins} $groups {
  if { $pins eq "lane" } {
    continue
  }
  set inputs 0
  set outputs 0
  foreach pin $pins {
    switch [port_register $pin] {
      1 { incr inputs }
      2 { incr outputs }
    }
  }
  if { $inputs + $outputs > 0 } {
    utl::info FLW 957 "Port registers: [join $entry /] serves $inputs input and $outputs output registers of [llength $pins]."
  }
  if { 2 * $inputs > [llength $pins] } {
    dict set port_groups $entry [list [expr { 0.95 / 1.05 }] $pins]
  } elseif { 2 * $outputs > [llength $pins] } {
    dict set port_groups $entry [list 1.0 $pins]
  }
}
set port_index 0
# The reference that the constraints will pick: the register nearest the mean at both corners
proc reference_arrival { } {
  set mean_slow 0.0
  set mean_fast 0.0
  set pins [top_register_pins]
  lassign [register_arrival $pins] mean_slow mean_fast
  set best ""
  foreach pin $pins {
    lassign [register_arrival [list $pin]] slow fast
    set off [expr { max(abs($slow - $mean_slow), abs($fast - $mean_fast)) }]
    if { $best eq "" || $off < [lindex $best 0] } {
      set best [list $off $slow $fast [get_full_name $pin]]
    }
  }
  return [lrange $best 1 end]
}
lassign [reference_arrival] reference_slow reference_fast reference_name
utl::info FLW 959 [format "Port registers: the reference is %s at %.1f ps slow, %.1f ps fast." \
  $reference_name $reference_slow $reference_fast]
dict for {entry port_group} $port_groups {
  lassign $port_group scale pins
  set mean_late [expr { $scale * $reference_slow }]
  set mean_early [expr { $scale * $reference_fast }]
  lassign [register_arrival $pins] late early
  set before [port_error $late $early $mean_late $mean_early]
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if { $late > $mean_late && $early > $mean_early } {
    set original [$iterm getNet]
    set uppers {}
    set net $original
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      lappend uppers $net
    }
    set best [list 0 $original $before]
    if { [llength $uppers] > 0 } {
      set feeder [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
        clk_port_feed_[incr port_index]]
      set feed_net [odb::dbNet_create $block clk_port_fed_$port_index]
      $feed_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $feed_net
      [$feeder findITerm Y] connect $feed_net
      set level 0
      foreach net $uppers {
        incr level
        feed_from $feeder $net
        estimate_parasitics -placement
        lassign [register_arrival $pins] late early
        # The level is judged with the buffers at the entry that would follow it
        set error ""
        for { set count 0 } { $count <= 4 } { incr count } {
          set after [port_error [expr { $late + $count * $buffer_late }] [expr { $early + $count * $buffer_early }] \
            $mean_late $mean_early]
          if { $error eq "" || $after < $error } {
            set error $after
          }
        }
        puts [format "Port advance: %s fed from %s, %d levels up: %.1f ps slow, %.1f ps fast" \
          [join $entry /] [$net getName] $level $late $early]
        if { $error < [lindex $best 2] } {
          set best [list $level $net $error]
        }
      }
      if { [lindex $best 0] == 0 } {
        [$feeder findITerm A] disconnect
        [$feeder findITerm Y] disconnect
        $iterm disconnect
        $iterm connect $original
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $feed_net
      } else {
        feed_from $feeder [lindex $best 1]
      }
      estimate_parasitics -placement
    }
  }
  for { set count 0 } { $count < 6 } { incr count } {
    lassign [register_arrival $pins] late early
    set now [port_error $late $early $mean_late $mean_early]
    if { [port_error [expr { $late + $buffer_late }] [expr { $early + $buffer_early }] $mean_late $mean_early] >= $now } {
      break
    }
    delay_pin {*}$entry $delay_cell
    estimate_parasitics -placement
  }
  lassign [register_arrival $pins] late early
  utl::info FLW 958 [format "Port registers: %s at %.1f ps slow, %.1f ps fast, target %.1f and %.1f ps (%.1f ps off before, %.1f after)." \
    [join $entry /] $late $early $mean_late $mean_early $before [port_error $late $early $mean_late $mean_early]]
}

# FIFO CLOCK ADVANCE
# A FIFO's inputs come straight from registers beside it and need its 50 ps of hold. Hung on the
# register tree's leaves, the FIFOs were clocked about 110 ps after those registers at the fast
# corner, and their inputs took about 2,000 hold buffers (top-cts-11). Clocked ahead of the top's
# registers they need few, and their read data, 218 ps after the clock, gains the advance for
# setup. The advance is bounded by the clk_lane skew limit of 100 ps at the slow corner: moved
# until they stood 20 ps ahead of the top's register mean at the fast corner, before the balance
# raised the top, FIFO 3 came 105 ps ahead of that mean at the slow corner in top-signoff-4, and
# the skew over all clk_lane clock pins was 138.1 ps. The latest clock pin is either a top register
# or a lane's latest pin, which the lane's views give after its register mean.
# So the advance comes after the balance. A feeder buffer beside the driver of a net higher up the
# tree drives the wire down to the FIFO's own buffer, so that the upper net takes only one buffer's
# pin (the FIFO's buffer joined to an upper net with its wire put the top's groups 38 ps apart,
# top-cts-13, and driving the FIFO's pins over that wire made them later, top-cts-15). Of the
# nets from the leaf's parent up to the datapath gate, which must still stop the FIFOs, the one
# that clocks the FIFO earliest at the fast corner is taken, as long as the FIFO stays no earlier
# than 65 ps before the latest sink at the slow corner: the release's skew target of 75 ps, less
# 10 ps for the change from estimated to extracted parasitics.
proc fifo_arrival { name pin } {
  set pin [get_pins $name/$pin]
  return [list [expr { [get_property $pin arrival_max_rise] / 1.05 }] \
    [expr { [get_property $pin arrival_min_rise] / 0.95 }]]
}
proc latest_sink { groups } {
  lassign [measure_groups $groups] arrivals latest mean_late mean_early
  foreach lane {0 1 2 3} {
    set latest [expr { max($latest, [lindex [dict get $arrivals [list u_lane$lane clk]] 0] + [lane_latest_offset]) }]
  }
  return [list $latest $mean_early]
}
lassign [latest_sink $groups] latest mean_early
set fifo_floor [expr { $latest - 65.0 }]
utl::info FLW 953 [format "Clock tree: latest clk_lane sink %.1f ps at the slow corner, FIFOs no earlier than %.1f ps." \
  $latest $fifo_floor]
dict for {name pins} $fifos {
  set buffer [$block findInst ${name}_clkbuf]
  set leaf_parent [[$buffer findITerm A] getNet]
  lassign [fifo_arrival $name [lindex $pins 0]] late early
  set best [list 0 $leaf_parent $late $early]
  # The nets above the leaf's parent, up to the datapath gate's output
  set uppers {}
  set net $leaf_parent
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend uppers $net
  }
  if { [llength $uppers] > 0 } {
    set feeder [odb::dbInst_create $block [$buffer getMaster] ${name}_clkfeed]
    set feed_net [odb::dbNet_create $block ${name}_feed]
    $feed_net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
    [$feeder findITerm Y] connect $feed_net
    set level 0
    foreach net $uppers {
      incr level
      feed_from $feeder $net
      estimate_parasitics -placement
      lassign [fifo_arrival $name [lindex $pins 0]] late early
      puts [format "FIFO advance: %s fed from %s, %d levels up: %.1f ps slow, %.1f ps fast" \
        $name [$net getName] $level $late $early]
      if { $late >= $fifo_floor && $early < [lindex $best 3] } {
        set best [list $level $net $late $early]
      }
    }
    if { [lindex $best 0] == 0 } {
      [$feeder findITerm A] disconnect
      [$feeder findITerm Y] disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $leaf_parent
      odb::dbInst_destroy $feeder
      odb::dbNet_destroy $feed_net
    } else {
      feed_from $feeder [lindex $best 1]
    }
    estimate_parasitics -placement
  }
  lassign [fifo_arrival $name [lindex $pins 0]] late early
  utl::info FLW 952 [format "Clock tree: %s clocked at %.1f ps slow (floor %.1f) and %.1f ps fast (top mean %.1f), fed from %d levels up." \
    $name $late $fifo_floor $early $mean_early [lindex $best 0]]
}
report_balance $groups
lassign [latest_sink $groups] latest mean_early
utl::info FLW 954 [format "Clock tree: latest clk_lane sink %.1f ps at the slow corner after the FIFO advance." $latest]

global_connect
detailed_placement
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# SCAN ORDER ON THE TREE
# The chains are stitched again now that the tree's leaves are known: by clock-gate group as at
# placement, and inside each group leaf by leaf. In release-2 most of the top's 555 scan hold
# buffers sat on links between two leaves of one group. Chain 0 keeps the clk_fabric flops and
# chains 1 to 3 the clk_lane flops.
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_groups.tcl
set domains [dict create clk_fabric {} clk_lane {}]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_port $inst] $inst
  }
}
if { [dict size $domains] != 2 } {
  utl::error FLW 982 "Scan flops clocked from [dict keys $domains], not from clk_lane and clk_fabric alone."
}
scan_stitch_groups [dict get $domains clk_fabric] 0 1 1
scan_stitch_groups [dict get $domains clk_lane] 1 3 1

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at both corners. The scan inputs are timed in the flow constraints, so shift
# paths get hold repair too, and the FIFOs' 50 ps hold binds at the fast corner. Nearly every
# link of the top's chains needs a hold buffer, which can pass repair's default cap of buffers
# (a fifth of the instances).
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
