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

# Pins evenly over a stretch of the north edge (M5) or the west edge (M4), on the layer's tracks
proc spread {edge names from to} {
  set step [expr { ($to - $from) / [llength $names] }]
  set place [expr { $from + $step / 2 }]
  foreach name $names {
    set track [expr { 0.012 + 0.048 * round(($place - 0.012) / 0.048) }]
    if { $edge eq "north" } {
      set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
      place_pin -pin_name $name -layer M5 -location [list $track $die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list 0 $track] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set place [expr { $place + $step }]
  }
}

# The lanes, placed by the floorplan
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pcs_lane" && [regexp {^u_lane(\d)$} [$inst getName] -> index] } {
    dict set lanes $index $inst
  }
}
set band_bottom [ord::dbu_to_microns [[[dict get $lanes 0] getBBox] yMax]]

# SOUTH EDGE
# Each SerDes pin lies straight under the matching pin of its lane, on the same M5 track, so
# that the port buffer in the strip sits on a short vertical route.
dict for {index inst} $lanes {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^serdes_(tx|rx)_data\[(\d+)\]$} $pin -> direction bit] } {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    place_pin -pin_name "serdes_${direction}_data_l$index\[$bit\]" -layer M5 \
      -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# NORTH EDGE
# The link layer pins lie between the middles of lanes 1 and 2, over the striper (transmit,
# west of the centre line) and the destriper (receive, east of it).
set centre [expr { $width / 2 }]
set west_box [[dict get $lanes 1] getBBox]
set east_box [[dict get $lanes 2] getBBox]
set link_west [ord::dbu_to_microns [expr { ([$west_box xMin] + [$west_box xMax]) / 2 }]]
set link_east [ord::dbu_to_microns [expr { ([$east_box xMin] + [$east_box xMax]) / 2 }]]
spread north [ports ll_tx_valid ll_tx_ready ll_tx_data] $link_west [expr { $centre - 1.0 }]
spread north [ports ll_rx_valid ll_rx_link_up ll_rx_data] [expr { $centre + 1.0 }] $link_east

# WEST EDGE
# Lane 0 fills the west edge below the band, so these pins lie within the band's height. AHB-Lite
# takes the north part, the clocks and the lane reset the middle by the clock gates, and scan the
# south part.
set band_height [expr { $height - $band_bottom }]
set middle [expr { $band_bottom + $band_height / 2 }]
spread west [ports scan_en scan_in scan_out] [expr { $band_bottom + 1.0 }] [expr { $middle - 2.0 }]
spread west [ports rst_lane_n clk_lane clk_fabric] [expr { $middle - 1.0 }] [expr { $middle + 1.0 }]
spread west [ports ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hready \
  ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata] [expr { $middle + 2.0 }] [expr { $height - 1.0 }]

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 933 "Port [$bterm getName] has no pin position."
  }
}
