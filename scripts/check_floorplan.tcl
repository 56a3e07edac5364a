set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "CHECK FAIL: $message"
}
proc note {message} {
  puts "check: $message"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# TARGETS
set design $::env(DESIGN_NAME)
set targets [dict create \
  pcs_lane   {max_layer M5 scan_ports 4 utilization 0.53} \
  empoli_pcs {max_layer M7 scan_ports 20 channel 10.0 aspect 2.0}]
if { ![dict exists $targets $design] } {
  puts "CHECK FAIL: no targets for design $design"
  exit 1
}
set target [dict get $targets $design]
set max_layer [dict get $target max_layer]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# SETTINGS
if { $::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne $max_layer } {
  fail "signal routing is set to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), not M2-$max_layer"
}
if { $halo_x <= 0 || $halo_y <= 0 } {
  fail "macro row halos are $halo_x x $halo_y um"
}

# PLACED DESIGN
set results $::env(CHECK_RESULTS)
foreach file {2_1_floorplan.odb 3_place.odb} {
  if { ![file readable $results/$file] } {
    puts "CHECK FAIL: cannot read $results/$file"
    exit 1
  }
}
read_db $results/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
note [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# START UTILIZATION
# Standard cells over the core less the macros, in the floorplan before taps and placement.
set start [odb::dbDatabase_create]
odb::read_db $start $results/2_1_floorplan.odb
set start_block [[$start getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$start_block getCoreArea]
set free_area [expr { [um [$core dx]] * [um [$core dy]] - $macro_area }]
set utilization [expr { $cell_area / $free_area }]
note [format "start utilization %.1f%% (cells %.0f um2, free core %.0f um2)" \
  [expr { 100 * $utilization }] $cell_area $free_area]
if { [dict exists $target utilization] && abs($utilization - [dict get $target utilization]) > 0.01 } {
  fail [format "start utilization %.1f%%, target %.0f%%" [expr { 100 * $utilization }] \
    [expr { 100 * [dict get $target utilization] }]]
}
odb::dbDatabase_destroy $start

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# MACROS: UPRIGHT, PLACED, WITH HALOS
# Every macro stands upright (R0 or MY), is fixed, and no row comes within its halo.
foreach inst $macros {
  set name [$inst getName]
  if { [$inst getOrient] ni {R0 MY} } {
    fail "$name is not upright ([$inst getOrient])"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  set left [expr { [$box xMin] - [ord::microns_to_dbu $halo_x] }]
  set right [expr { [$box xMax] + [ord::microns_to_dbu $halo_x] }]
  set bottom [expr { [$box yMin] - [ord::microns_to_dbu $halo_y] }]
  set top [expr { [$box yMax] + [ord::microns_to_dbu $halo_y] }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $right && [$row_box xMax] > $left
         && [$row_box yMin] < $top && [$row_box yMax] > $bottom } {
      fail "row [$row getName] enters the halo of $name"
      break
    }
  }
}

# PINS
# The side of each port, from its name
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}

set layer_rank {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    dict set layer_rank [$layer getName] [$layer getRoutingLevel]
  }
}
set top_rank [dict get $layer_rank $max_layer]

set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  dict set ports $name $bterm
  if { [llength [$bterm getBPins]] != 1 || [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    fail "$name has no single placed pin"
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { [dict get $layer_rank $layer] > $top_rank } {
    fail "$name is on $layer, above $max_layer"
  }
}

# SCAN PORTS
foreach base {scan_in scan_out} {
  set width [llength [dict keys $ports "$base\\\[*"]]
  if { $width != [dict get $target scan_ports] } {
    fail "$base has $width bits, target [dict get $target scan_ports]"
  }
}
if { ![dict exists $ports scan_en] } {
  fail "no scan_en port"
}

# SCAN CHAINS
# From a chain's net, through buffers and inverters, to the scan inputs and scan outputs it reaches
proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" } {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "SI" } {
      lappend found $iterm
    } elseif { $master eq "pcs_lane" && [string match {scan_in*} $pin] } {
      lappend found $iterm
    } elseif { [regexp {^(BUF|INV)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}

# The flops on one chain from its scan input port, the port it ends on and the lane pins it
# passes through
proc trace_chain {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set flops 0
  set lanes {}
  set hops 0
  while { $net ne "NULL" && $hops < 100000 } {
    incr hops
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      return [list $flops "[llength $next] successors after $flops flops" $lanes]
    }
    set next [lindex $next 0]
    if { [string match *dbBTerm* $next] } {
      return [list $flops [$next getName] $lanes]
    }
    set inst [$next getInst]
    if { [[$inst getMaster] getName] eq "pcs_lane" } {
      set pin [[$next getMTerm] getName]
      lappend lanes "[$inst getName]/$pin"
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      continue
    }
    incr flops
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops "a chain that does not end" $lanes]
}

set chained 0
set chains 0
foreach name [lsort -dictionary [dict keys $ports {scan_in\[*}]] {
  regexp {\[(\d+)\]} $name -> bit
  lassign [trace_chain $name] flops end lanes
  if { $end ne "scan_out\[$bit\]" } {
    fail "chain $name ends at $end"
    continue
  }

  # At the top, ports 4 to 19 carry the lanes' chains in lane order, four to a lane.
  set expected {}
  if { $design eq "empoli_pcs" && $bit >= 4 } {
    set expected [format "u_lane%d/scan_in\[%d\]" [expr { ($bit - 4) / 4 }] [expr { ($bit - 4) % 4 }]]
  }
  if { [join $lanes] ne $expected } {
    fail "chain $bit passes through {[join $lanes]}, expected {$expected}"
    continue
  }
  incr chains
  incr chained $flops
  note "chain $bit: $flops flops[expr { $expected ne {} ? " at the top, then $expected" : "" }]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
note "$chains chains hold $chained of $scan_flops scan flops"
if { $chained != $scan_flops } {
  fail "[expr { $scan_flops - $chained }] scan flops are on no chain"
}

# LEVEL TARGETS
if { $design eq "pcs_lane" } {
  set macro_count 2
  foreach name [dict keys $ports] {
    set bterm [dict get $ports $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set side [side $bterm]
    if { [string match serdes_* $name] } {
      if { $side ne "south" } {
        fail "$name is on the $side edge, not south"
      } elseif { [string match serdes_tx_* $name] && $x > $die_middle } {
        fail "$name is east of the middle"
      } elseif { [string match serdes_rx_* $name] && $x < $die_middle } {
        fail "$name is west of the middle"
      }
    } elseif { $side ne "north" } {
      fail "$name is on the $side edge, not north"
    } elseif { $name eq "clk" && abs($x - $die_middle) > [ord::microns_to_dbu 1.0] } {
      fail "clk is [format %.2f [um [expr { abs($x - $die_middle) }]]] um from the middle"
    }
  }

  # No shape of the lane lies above its top layer.
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          continue
        }
        if { [dict get $layer_rank [[$wire getTechLayer] getName]] > $top_rank } {
          fail "[$net getName] has a shape on [[$wire getTechLayer] getName]"
          break
        }
      }
    }
  }
} else {
  set macro_count 8

  # Die
  set aspect [expr { double([$die dx]) / [$die dy] }]
  note [format "aspect %.3f" $aspect]
  if { abs($aspect - [dict get $target aspect]) > 0.01 * [dict get $target aspect] } {
    fail [format "die aspect %.3f, target 2:1" $aspect]
  }

  # Lanes in a row along the south edge, lane 0 at the west, with narrow channels
  set lanes {}
  set fifos {}
  foreach inst $macros {
    if { [regexp {^u_lane(\d)$} [$inst getName] -> index] } {
      dict set lanes $index $inst
    } elseif { [regexp {u_fifo(\d)\.} [$inst getName] -> index] } {
      dict set fifos $index $inst
    }
  }
  if { [lsort [dict keys $lanes]] ne {0 1 2 3} || [lsort [dict keys $fifos]] ne {0 1 2 3} } {
    fail "expected lanes and FIFOs 0 to 3, found lanes [dict keys $lanes] and FIFOs [dict keys $fifos]"
  } else {
    set row_bottom [[[dict get $lanes 0] getBBox] yMin]
    set band_bottom [[[dict get $lanes 0] getBBox] yMax]
    note [format "port strip %.3f um, band %.3f um" [um $row_bottom] [um [expr { [$die yMax] - $band_bottom }]]]
    for {set index 0} {$index < 4} {incr index} {
      set box [[dict get $lanes $index] getBBox]
      if { [$box yMin] != $row_bottom || [um $row_bottom] > 5.0 } {
        fail "u_lane$index is not on the south row"
      }
      if { $index > 0 } {
        set channel [um [expr { [$box xMin] - [[[dict get $lanes [expr { $index - 1 }]] getBBox] xMax] }]]
        note [format "channel %d-%d %.3f um" [expr { $index - 1 }] $index $channel]
        if { $channel <= 0 || $channel > [dict get $target channel] } {
          fail [format "channel west of u_lane%d is %.3f um" $index $channel]
        }
      }

      # Each FIFO in the band above its lane, its pin edge toward the die's middle
      set fifo [dict get $fifos $index]
      set fifo_box [$fifo getBBox]
      set fifo_middle [expr { ([$fifo_box xMin] + [$fifo_box xMax]) / 2 }]
      if { [$fifo_box yMin] < $band_bottom || $fifo_middle < [$box xMin] || $fifo_middle > [$box xMax] } {
        fail "[$fifo getName] is not in the band above u_lane$index"
      }
      set facing [expr { $fifo_middle < $die_middle ? "MY" : "R0" }]
      if { [$fifo getOrient] ne $facing } {
        fail "[$fifo getName] is [$fifo getOrient]; its pins face the middle only as $facing"
      }
    }

    # SerDes pins under their lane, link layer north, the rest west in the band's height
    foreach name [dict keys $ports] {
      set bterm [dict get $ports $name]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set side [side $bterm]
      if { [regexp {^serdes_\w+_l(\d)\[} $name -> index] } {
        set lane_box [[dict get $lanes $index] getBBox]
        if { $side ne "south" || [$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax] } {
          fail "$name is not on the south edge under u_lane$index"
        }
      } elseif { [string match ll_* $name] } {
        if { $side ne "north" } {
          fail "$name is on the $side edge, not north"
        }
      } elseif { $side ne "west" || [$box yMin] < $band_bottom } {
        fail "$name is not on the west edge within the band"
      }
    }
  }

  # The lane abstract stays on M1 to M5, and the top's supply reaches M8 and M9.
  set lane_master [[ord::get_db] findMaster pcs_lane]
  foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [dict get $layer_rank [[$box getTechLayer] getName]] > 5 } {
          fail "pcs_lane pin [$mterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach box [$lane_master getObstructions] {
    set layer [$box getTechLayer]
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 5 } {
      fail "pcs_lane has an obstruction on [$layer getName]"
    }
  }
  foreach net [$block getNets] {
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
    if { [$net getSigType] in {POWER GROUND} } {
      foreach layer {M8 M9} {
        if { ![dict exists $layers $layer] } {
          fail "[$net getName] has no $layer straps"
        }
      }
    } elseif { [dict exists $layers M8] || [dict exists $layers M9] } {
      fail "signal net [$net getName] has shapes on M8 or M9"
    }
  }
}

if { [llength $macros] != $macro_count } {
  fail "expected $macro_count macros, found [llength $macros]"
}

# VERDICT
if { $failures > 0 } {
  puts "CHECK FAIL: $design, $failures findings"
  exit 1
}
puts "CHECK PASS: $design floorplan and scan targets"
