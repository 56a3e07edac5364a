source $::env(PROJECT_ROOT)/flow/common/clock_groups.tcl
set block [ord::get_db_block]

# Register tree buffers: a clock buffer whose input is reached from the clock port through
# buffers and inverters alone, with no clock gate on the way.
proc ungated_tree_buffer {inst} {
  set block [ord::get_db_block]
  while { 1 } {
    if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if { [$net getBTerms] ne "" } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
  }
}

# REGISTER FILE CLOCKS
# Each register file gets a buffer of its own beside its clock pins, driven from the net that
# feeds the nearest register leaf buffer. The register files are then clocked as their flops
# are. A clock pin loads 25 fF, so the two pins of a macro do not go onto a leaf net.
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set flops 0
  foreach iterm [$net getITerms] {
    if { [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops > 0 && [ungated_tree_buffer $inst] } {
    lappend leaves $inst
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 931 "No ungated register leaf buffer found in the clock tree."
}

set macros {}
foreach held $::lane_macro_clocks {
  dict lappend macros [lindex $held 0] [lindex $held 1]
}
dict for {name pins} $macros {
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clkbuf]
  $buffer setLocation [expr { $pin_x - [ord::microns_to_dbu 3.0] }] $pin_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_clk]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  foreach pin $pins {
    [$macro findITerm $pin] connect $leaf_net
  }
  utl::info FLW 932 "Clock tree: $name $pins on [$buffer getName] ([[$nearest getMaster] getName]),\
    beside leaf [$nearest getName] on [$parent getName]."
}
global_connect
detailed_placement

# CONSTRAINTS WHILE THE TREE CHANGES
# Port delays count from the register nearest the mean clock arrival, which the constraints pick
# when they are read with the tree built, and a delay with such a reference can't be replaced in
# the same session. They are read here without it and again once the tree is final, just before
# timing repair, so that repair and sign-off count from the same register.
set ::clock_tree_built 0
read_sdc $::env(LANE_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED GROUPS
# The tree builder balances each gate's subtree against the ungated registers by whole delay
# buffers of the slow corner (delaybuf_*), and its three at the register tree's root set the
# ungated registers about 289 ps after the port at SS in lane-cts-3. Groups behind a gate came out
# up to 26 ps earlier at SS and 25 ps at FF, and every scan link and register-file input from such
# a group to a later one needed hold buffers. Each gated group gets the number of buffers at its
# entry that brings its mean register arrival nearest to the ungated registers' at both corners.
# A group that comes later than those at both corners, mostly one with hundreds of registers
# behind a deeper subtree, gets a stronger gate instead, one size a step.
set delay_cell BUFx2_ASAP7_75t_L
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { ![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend register_pins $pin
  }
}
set groups [register_groups $register_pins]
set reference ""
dict for {entry group} $groups {
  if { [lindex $group 0] eq "ungated" } {
    set reference [lindex $group 1]
  }
}
if { $reference eq "" } {
  utl::error FLW 933 "No ungated registers in the lane's clock tree."
}

proc group_error { slow fast target_slow target_fast } {
  return [expr { max(abs($slow - $target_slow), abs($fast - $target_fast)) }]
}

set buffer_slow 20.0
set buffer_fast 10.0
set step 0
while { $step < 6 } {
  lassign [register_arrival $reference] target_slow target_fast
  set moved {}
  set sized {}
  dict for {entry group} $groups {
    lassign $group name pins
    if { $name eq "ungated" } {
      continue
    }
    lassign [register_arrival $pins] slow fast
    set now [group_error $slow $fast $target_slow $target_fast]
    set next [group_error [expr { $slow + $buffer_slow }] [expr { $fast + $buffer_fast }] $target_slow $target_fast]
    set gate [$block findInst $name]
    if { $next < $now } {
      delay_pin {*}$entry $delay_cell
      lappend moved [list $entry $pins $slow $fast]
    } elseif { $slow - $target_slow > 3.0 && $fast - $target_fast > 3.0
               && [regexp {^ICGx(\d)_ASAP7_75t_L$} [[$gate getMaster] getName] -> size] && $size < 5 } {
      $gate swapMaster [[ord::get_db] findMaster ICGx[expr { $size + 1 }]_ASAP7_75t_L]
      lappend sized $name
    }
  }
  if { $moved eq "" && $sized eq "" } {
    break
  }
  estimate_parasitics -placement
  if { $moved ne "" } {
    lassign [lindex $moved 0] entry pins slow fast
    lassign [register_arrival $pins] new_slow new_fast
    set buffer_slow [expr { $new_slow - $slow }]
    set buffer_fast [expr { $new_fast - $fast }]
  }
  puts [format "Group balance step %d: %d groups delayed, %d gates sized up, a buffer adds %.1f ps slow and %.1f ps fast" \
    $step [llength $moved] [llength $sized] $buffer_slow $buffer_fast]
  incr step
}
lassign [register_arrival $reference] target_slow target_fast
dict for {entry group} $groups {
  lassign $group name pins
  lassign [register_arrival $pins] slow fast
  puts [format "Group %-12s %4d registers: %.1f ps slow (%+.1f), %.1f ps fast (%+.1f)" $name [llength $pins] \
    $slow [expr { $slow - $target_slow }] $fast [expr { $fast - $target_fast }]]
}
utl::info FLW 934 "Clock balance: $::clock_balance_buffers buffers at gated group entries in $step steps."

# REGISTER FILE CLOCK ADVANCE
# The register files' inputs come from registers of a few gated groups and need 50 ps of hold at
# the fast corner. Beside the nearest leaf, a register file was clocked 30 ps after the registers
# that write it at SS (lane-cts-3). Its buffer is fed from a net higher up the tree, through a
# feeder beside that net's driver, at the lowest level that clocks it no later than the earliest
# of those registers at both corners, within 2 ps. The upper net then takes only one more pin.
# Without those 2 ps one register file went a second level up in lane-cts-5, 43 ps ahead of its
# writers at SS, which would have widened the lane's clock spread by as much.
proc file_writers { macro } {
  set writers {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {rclk wclk} } {
      continue
    }
    set net [$iterm getNet]
    while { $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV)} $master] } {
        set net [[$inst findITerm A] getNet]
      } else {
        if { [regexp {^(SDF|DFF)} $master] } {
          dict set writers [$inst getName] 1
        }
        break
      }
    }
  }
  return [lmap name [dict keys $writers] { get_pins $name/CLK }]
}

proc file_arrival { name } {
  return [list [expr { [get_property [get_pins $name/wclk] arrival_max_rise] / 1.05 }] \
    [expr { [get_property [get_pins $name/wclk] arrival_min_rise] / 0.95 }]]
}

proc feed_from { feeder net } {
  [$feeder findITerm A] disconnect
  [$feeder findITerm A] connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $feeder setLocation $x [expr { $y + [ord::microns_to_dbu 0.27] }]
  $feeder setPlacementStatus PLACED
}

dict for {name pins} $macros {
  set macro [$block findInst $name]
  set writers [file_writers $macro]
  if { [llength $writers] == 0 } {
    utl::error FLW 935 "No register writes $name."
  }
  set writer_slow 1e9
  set writer_fast 1e9
  foreach pin $writers {
    set writer_slow [expr { min($writer_slow, [get_property $pin arrival_max_rise] / 1.05) }]
    set writer_fast [expr { min($writer_fast, [get_property $pin arrival_min_rise] / 0.95) }]
  }
  lassign [file_arrival $name] slow fast
  set level 0
  if { $slow > $writer_slow + 2.0 || $fast > $writer_fast + 2.0 } {
    set buffer [$block findInst ${name}_clkbuf]
    set feeder [odb::dbInst_create $block [$buffer getMaster] ${name}_clkfeed]
    set feed_net [odb::dbNet_create $block ${name}_feed]
    $feed_net setSigType CLOCK
    set net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
    [$feeder findITerm Y] connect $feed_net
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr level
      feed_from $feeder $net
      estimate_parasitics -placement
      lassign [file_arrival $name] slow fast
      puts [format "Register file advance: %s fed from %s, %d levels up: %.1f ps slow, %.1f ps fast" \
        $name [$net getName] $level $slow $fast]
      if { $slow <= $writer_slow + 2.0 && $fast <= $writer_fast + 2.0 } {
        break
      }
    }
    if { $level == 0 } {
      utl::error FLW 937 "No clock net above the buffer of $name."
    }
  }
  utl::info FLW 936 [format "Clock tree: %s at %.1f ps slow and %.1f ps fast, its writers from %.1f and %.1f ps, fed %d levels up." \
    $name $slow $fast $writer_slow $writer_fast $level]
}

global_connect
detailed_placement
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# SCAN ORDER ON THE TREE
# The chains are stitched again now that the tree's leaves are known: by clock-gate group as at
# placement, and inside each group leaf by leaf. In lane-route-4, 371 of the 391 scan hold buffers
# sat on links between two leaves of one group.
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_groups.tcl
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
scan_stitch_groups $flops 0 4 1

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(LANE_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at both corners. The scan enable is free in the flow constraints, so shift
# paths get hold repair too, and the register files' 50 ps hold binds at the fast corner.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
