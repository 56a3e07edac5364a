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

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival at the registers, which is known now.
set ::clock_tree_built 1
read_sdc $::env(LANE_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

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
