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
# LANE CLOCKS
foreach held $::top_lane_clocks {
  lassign $held name pin net_name
  set net [$block findNet $net_name]
  $net setSigType CLOCK
  [[$block findInst $name] findITerm $pin] connect $net
}

global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK WIRES
# A lane gate's clock runs up to 280 um along the band to its lane's clock pin. Every clock wire
# is cut to 60 um.
repair_clock_nets -max_wire_length 60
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

# The clock pins from a register up to the clock port or the top root buffer, through buffers,
# inverters and clock gates
proc clock_path { iterm } {
  set path [list $iterm]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return $path
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] eq "clk_lane_top_root" } {
      return $path
    } elseif { [regexp {^ICG} $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return $path
    }
    lappend path $iterm
  }
}

# GROUPS
# A group is the registers behind one synthesized clock gate, or those behind the datapath gate
# alone, or the ungated ones. Its delay goes in at the highest pin above all its registers that
# no other group's register lies behind.
set groups {}
set paths {}
set users {}
foreach pin [all_registers -clock clk_lane -clock_pins] {
  if { [regexp {^(pcs_lane|fakeregfile)} [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set path [clock_path [sta::sta_to_db_pin $pin]]
  set group ungated
  foreach iterm [lrange $path 1 end] {
    set gate [[$iterm getInst] getName]
    if { [regexp {^ICG} [[[$iterm getInst] getMaster] getName]] } {
      set group [expr { $gate eq "u_clock_control.u_gate_datapath.u_cell" ? "datapath" : $gate }]
      break
    }
  }
  dict lappend groups $group $pin
  dict set paths $group $path
  foreach iterm $path {
    dict set users $iterm $group [expr { [dict exists $users $iterm $group] ? [dict get $users $iterm $group] + 1 : 1 }]
  }
}
set entries {}
dict for {group pins} $groups {
  set entry ""
  foreach iterm [lreverse [dict get $paths $group]] {
    if { [dict get $users $iterm] eq [list $group [llength $pins]] } {
      set entry [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      break
    }
  }
  if { $entry eq "" } {
    utl::error FLW 949 "Clock balance: no pin of the tree serves the group $group alone."
  }
  dict set entries $entry $pins
}
set groups $entries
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

# One buffer more in front of a clock pin, at the pin or the given height above it.
# insert_buffer stops on a hierarchical netlist here, so the buffer is made in the database.
proc delay_pin { inst_name pin_name cell { rise 0.0 } } {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set index [incr ::clock_balance_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_balance_$index]
  $buffer setLocation [$box xMin] [expr { [$box yMax] + [ord::microns_to_dbu $rise] }]
  $buffer setPlacementStatus PLACED
  set delayed_net [odb::dbNet_create $block clk_balanced_$index]
  $delayed_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed_net
  $iterm connect $delayed_net
}

# The worse of a lane's two offsets from the top's register mean
proc lane_error { late early mean_late mean_early } {
  return [expr { max(abs($late - $mean_late), abs($early - $mean_early)) }]
}

# The top's groups are brought within 8 ps of the latest one as it stood before the balance, and
# each lane to the number of buffers that gives it the smallest worse offset from the top's
# register mean, which rises to that target as the top's groups move. A buffer's delay at each
# corner is taken from the last one that went in front of a lane. When nothing else moves and a
# lane still lies more than 8 ps after the top at both corners, the whole top is delayed at the
# datapath gate and the root buffer, and its target moves with it.
report_balance $groups
set ::clock_balance_buffers 0
set buffer_late 15.0
set buffer_early 8.0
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
  if { $moved eq "" } {
    dict for {entry pins} $groups {
      lassign [dict get $arrivals $entry] late early
      if { $pins eq "lane" && $late - $mean_late > 8.0 && $early - $mean_early > 8.0 } {
        delay_pin u_clock_control.u_gate_datapath.u_cell CLK $delay_cell
        delay_pin clk_lane_top_root A $delay_cell
        set target [expr { $target + $buffer_late }]
        lappend moved top
        break
      }
    }
  }
  if { $moved eq "" } {
    break
  }
  puts [format "Balance step %d: target %.1f ps, top mean %.1f ps slow and %.1f ps fast, delayed %s" \
    $step $target $mean_late $mean_early [join $moved {, }]]
  estimate_parasitics -placement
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

# FIFO CLOCK ADVANCE
# A FIFO's inputs come straight from registers beside it and need its 50 ps of hold. Hung on the
# register tree's leaves, the FIFOs were clocked about 110 ps after those registers at the fast
# corner, and their inputs took about 2,000 hold buffers (top-cts-11). Clocked ahead of the top's
# registers they need few, and their read data, 218 ps after the clock, gains the advance for
# setup. The advance is bounded by the clk_lane skew limit of 100 ps at the slow corner: moved
# until they stood 20 ps ahead of the top's register mean at the fast corner, before the balance
# raised the top, FIFO 3 came 105 ps ahead of that mean at the slow corner in top-signoff-4, and
# the skew over all clk_lane clock pins was 138.1 ps. The latest clock pin there was a lane's
# decoder buffer macro, 25.8 ps after its lane's register mean.
# So the advance comes after the balance. A feeder buffer beside the driver of a net higher up the
# tree drives the wire down to the FIFO's own buffer, so that the upper net takes only one buffer's
# pin (the FIFO's buffer joined to an upper net with its wire put the top's groups 38 ps apart,
# top-cts-13, and driving the FIFO's pins over that wire made them later, top-cts-15). Of the
# nets from the leaf's parent up to the datapath gate, which must still stop the FIFOs, the one
# that clocks the FIFO earliest at the fast corner is taken, as long as the FIFO stays no earlier
# than 90 ps before the latest sink at the slow corner (the latest top group, or a lane's register
# mean plus those 25.8 ps, with 10 ps for the change from estimated to extracted parasitics).
proc fifo_arrival { name pin } {
  set pin [get_pins $name/$pin]
  return [list [expr { [get_property $pin arrival_max_rise] / 1.05 }] \
    [expr { [get_property $pin arrival_min_rise] / 0.95 }]]
}
proc latest_sink { groups } {
  lassign [measure_groups $groups] arrivals latest mean_late mean_early
  foreach lane {0 1 2 3} {
    set latest [expr { max($latest, [lindex [dict get $arrivals [list u_lane$lane clk]] 0] + 25.8) }]
  }
  return [list $latest $mean_early]
}
# Feeds a FIFO's buffer from the given net through the feeder beside the net's driver. The feeder's
# net must not share the feeder's name: parasitics name a net's nodes NET:N, which a reader takes
# for the pin N of an instance of that name (STA-1652 on every node of the net in top-cts-17).
proc feed_fifo { feeder net } {
  [$feeder findITerm A] disconnect
  [$feeder findITerm A] connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $feeder setLocation $x [expr { $y + [ord::microns_to_dbu 0.27] }]
  $feeder setPlacementStatus PLACED
}
lassign [latest_sink $groups] latest mean_early
set fifo_floor [expr { $latest - 90.0 }]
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
      feed_fifo $feeder $net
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
      feed_fifo $feeder [lindex $best 1]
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
