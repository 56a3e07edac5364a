# LANE OUTLINE
# The hardened lane's size comes from its LEF abstract.
set lane [[ord::get_db] findMaster pcs_lane]
if { $lane eq "NULL" } {
  utl::error FLW 930 "The pcs_lane abstract is not loaded."
}
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

# DIE
# Four lanes in a row, lane 0 at the west edge and lane 3 at the east edge, with channels of 6 um
# between them, over a strip of 4 um for the SerDes port buffers. The die is twice as wide as it
# is high, and the top band above the lanes takes the rest of the height. Channels are whole
# multiples of 0.432 um (sites and M5 tracks), so every lane's pins stay on the top's tracks, and
# the strip and the die height are whole row pairs (0.54 um).
set channel [expr { 0.432 * ceil(6.0 / 0.432 - 1e-6) }]
set strip [expr { 0.54 * ceil(4.0 / 0.54 - 1e-6) }]
set width [expr { 4 * $lane_width + 3 * $channel }]
set height [expr { 0.54 * ceil($width / 2 / 0.54 - 1e-6) }]
set band [expr { $height - $strip - $lane_height }]

# The core spans the die's width, so that lane 0 and lane 3 stand on the west and east edges, and
# stops one row pair short of the south and north edges, so that the outer rails keep their vias.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "0 0.54 %.3f %.3f" $width [expr { $height - 0.54 }]]
puts [format "Outline: lane %.3f x %.3f um, channels %.3f um, strip %.3f um, band %.3f um" \
  $lane_width $lane_height $channel $strip $band]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
if { $band - 0.54 < 35.6 } {
  utl::error FLW 931 [format "The top band (%.2f um) cannot hold the upright deskew macros with their halos." $band]
}

# LANE ROW
# Each lane stands upright on the port strip, lane 0 at the west edge, so that its SerDes pins face
# the south edge and its pins to the top face the band.
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "pcs_lane" && [regexp {^u_lane(\d)$} [$inst getName] -> index] } {
    dict set lanes $index $inst
  }
}
if { [lsort -integer [dict keys $lanes]] ne {0 1 2 3} } {
  utl::error FLW 932 "Expected lanes u_lane0 to u_lane3, found [dict keys $lanes]."
}
dict for {index inst} $lanes {
  set x [expr { $index * ($lane_width + $channel) }]
  $inst setOrient R0
  $inst setOrigin [ord::microns_to_dbu $x] [ord::microns_to_dbu $strip]
  $inst setPlacementStatus FIRM
  puts [format "Outline: [$inst getName] at (%.3f, %.3f)" $x $strip]
}
