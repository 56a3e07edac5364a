set block [ord::get_db_block]
set die [$block getDieArea]
set centre [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set right [ord::dbu_to_microns [$die xMax]]
set top [ord::dbu_to_microns [$die yMax]]

# The lanes, placed by the floorplan
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pcs_lane" && [regexp {^u_lane(\d)$} [$inst getName] -> index] } {
    dict set lanes $index $inst
  }
}
set band_bottom [ord::dbu_to_microns [[[dict get $lanes 0] getBBox] yMax]]

# DESKEW FIFOS
# Each FIFO stands upright in the band over the receive pins of its lane (rx_block), with its pin
# edge (M4) toward the band's centre. In the west half it is mirrored about Y, so that its pins face
# east, and in the east half it stands as drawn. The lane's registered outputs then sit in front of
# the pin edge. The FIFO is centred in the band's height, with its origin on the site grid in x and
# on the M4 pitch in y, so that every pin lies on a track.
set fifos {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64"
       && [regexp {u_fifo(\d)\.} [$inst getName] -> index] } {
    dict set fifos $index $inst
  }
}
if { [lsort -integer [dict keys $fifos]] ne {0 1 2 3} } {
  utl::error FLW 934 "Expected four deskew FIFOs u_fifo0 to u_fifo3, found [dict keys $fifos]."
}

set fifo_width [ord::dbu_to_microns [[[dict get $fifos 0] getMaster] getWidth]]
set fifo_height [ord::dbu_to_microns [[[dict get $fifos 0] getMaster] getHeight]]
set y [expr { 0.048 * round(($band_bottom + ($top - $band_bottom - $fifo_height) / 2) / 0.048) }]
dict for {index fifo} $fifos {
  set lane [dict get $lanes $index]
  set receive_west $right
  set receive_east 0
  foreach iterm [$lane getITerms] {
    if { [string match {rx_block*} [[$iterm getMTerm] getName]] } {
      set x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
      set receive_west [expr { min($receive_west, $x) }]
      set receive_east [expr { max($receive_east, $x) }]
    }
  }
  set lane_box [$lane getBBox]
  if { [ord::dbu_to_microns [expr { ([$lane_box xMin] + [$lane_box xMax]) / 2 }]] < $centre } {
    set orientation MY
    set x $receive_west
  } else {
    set orientation R0
    set x [expr { $receive_east - $fifo_width }]
  }
  set x [expr { 0.054 * round($x / 0.054) }]
  place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "Macros: [$fifo getName] at (%.3f, %.3f) %s" $x $y $orientation]
}
