set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Ports in bit order, scalars as they are
proc ports {args} {
  set names {}
  foreach base $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [regexp "^${base}\\\[(\\d+)\\\]$" [$bterm getName] -> bit] } {
        lappend bits $bit
      } elseif { [$bterm getName] eq $base } {
        lappend names $base
      }
    }
    foreach bit [lsort -integer $bits] {
      lappend names "$base\[$bit\]"
    }
  }
  return $names
}

# Pins evenly over one stretch of an edge, on M5 tracks (offset 0.012 um, pitch 0.048 um)
proc spread {names y x_from x_to} {
  set step [expr { ($x_to - $x_from) / [llength $names] }]
  set x [expr { $x_from + $step / 2 }]
  foreach name $names {
    set track [expr { 0.012 + 0.048 * round(($x - 0.012) / 0.048) }]
    place_pin -pin_name $name -layer M5 -location [list $track $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr { $x + $step }]
  }
}

# SOUTH EDGE
# SerDes words: transmit under the transmit path in the west half, receive in the east half.
set corner 2.0
set middle [expr { $width / 2 }]
spread [ports serdes_tx_data] 0 $corner [expr { $middle - $corner }]
spread [ports serdes_rx_data] 0 [expr { $middle + $corner }] [expr { $width - $corner }]

# NORTH EDGE
# The clock enters at the middle, where the top's lane clock arrives. Transmit inputs lie over
# the transmit path in the west half. Reset, scan, the marker period (read by the codeword lock)
# and the receive outputs lie over the receive path in the east half.
spread clk $height [expr { $middle - 0.1 }] [expr { $middle + 0.1 }]
spread [ports lane_id tx_marker tx_valid tx_ready tx_block] $height $corner [expr { $middle - 1.0 }]
spread [ports rst scan_en scan_in scan_out marker_period rx_valid rx_after_marker rx_block \
  rx_lane_number cw_lock block_lock marker_lock corrected_event uncorrected_event \
  bip_error_event] $height [expr { $middle + 1.0 }] [expr { $width - $corner }]

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"
       && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 901 "Port [$bterm getName] has no pin position."
  }
}
