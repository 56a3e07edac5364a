source $::env(SCRIPTS_DIR)/load.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "CHECK FAIL: $message"
}

# DESIGN
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC of the mode under check must read without a warning: a name that matches nothing
# (STA-0391, STA-0450 and the like) is an error here.
set sdc [dict get {
  flow flow/pcs_lane/flow.sdc
  func constraints/pcs_lane.func.sdc
  shift constraints/pcs_lane.shift.sdc
} $::env(CHECK_MODE)]
utl::teeStringBegin
read_sdc $::env(PROJECT_ROOT)/$sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {(WARNING|ERROR) (STA|ORD|ODB)-\d+} $line] } {
    fail "$sdc: $line"
  }
}

# Every endpoint constrained, every register clocked, no combinational loop
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [string trim [utl::teeStringEnd]]
if { $setup ne "" } {
  fail "$sdc: check_setup reports [llength [split $setup "\n"]] lines"
}

if { $::env(CHECK_MODE) ne "flow" } {
  if { [llength $failures] > 0 } {
    utl::error FLW 920 "[llength $failures] checks failed in mode $::env(CHECK_MODE)."
  }
  puts "CHECK PASS: $sdc"
  exit
}

# PLACEMENT
if { [catch { check_placement -verbose } violations] || ($violations ne "" && $violations != 0) } {
  fail "check_placement: $violations"
}

# MACROS
# Both register files placed and fixed, upright (R0 or MY), inside the core, with their pins on
# the M4 pitch, and clear of each other and of every cell.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    fail "$name is not upright ([$inst getOrient])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name lies outside the core"
  }
  if { [$box yMin] % [ord::microns_to_dbu 0.048] != 0 } {
    fail "$name is off the M4 pitch"
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $macro name macro_box
    if { [$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]
         && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax] } {
      fail "[$inst getName] overlaps $name"
    }
  }
}
if { [llength $macros] != 2 } {
  fail "expected two register files, found [llength $macros]"
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a box_a
    lassign $second name_b box_b
    if { $name_a < $name_b && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
         && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      fail "$name_a overlaps $name_b"
    }
  }
}

# SUPPLIES
# Every supply pin on its net, and both grids connected from the M5 pins down to every cell.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail "$net grid: $message"
  }
}

# PINS
# SerDes words on the south edge, transmit west of the middle and receive east of it, every
# other port on the north edge, the clock within 1 um of the middle, all on M5.
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 } {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set layer [[$box getTechLayer] getName]
  if { $layer ne "M5" } {
    fail "$name is on $layer"
  }
  if { [string match serdes_* $name] } {
    if { [$box yMin] != [$die yMin] } {
      fail "$name is not on the south edge"
    }
    if { [string match serdes_tx_* $name] && $x > $middle } {
      fail "$name is east of the middle"
    }
    if { [string match serdes_rx_* $name] && $x < $middle } {
      fail "$name is west of the middle"
    }
  } elseif { [$box yMax] != [$die yMax] } {
    fail "$name is not on the north edge"
  } elseif { $name eq "clk" && abs($x - $middle) > [ord::microns_to_dbu 1.0] } {
    fail "clk is [ord::dbu_to_microns [expr { abs($x - $middle) }]] um from the middle"
  }
}

if { [llength $failures] > 0 } {
  utl::error FLW 921 "[llength $failures] checks failed on the placed lane."
}
puts "CHECK PASS: placed lane and $sdc"
