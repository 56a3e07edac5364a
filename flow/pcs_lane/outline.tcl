# CELL AREA
# Plain flops are costed as the scan flops that replace them after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# CORE AREA
set utilization 0.53
set core_area [expr { $cell_area / $utilization + $macro_area }]

# OUTLINE
# The four lanes stand in a row under the top band (38 um) and above the port strip (4 um),
# with channels of 6 um, and the die is twice as wide as it is high. That ties the lane's
# width to its height, 4 w + 3 * 6 = 2 (h + 38 + 4), so w = h / 2 + 16.5, and the core
# (margin m on each side) follows w - 2 m = (h - 2 m) / 2 + 16.5 - m.
set margin 1.08
set excess [expr { 16.5 - $margin }]
set core_height [expr { -$excess + sqrt($excess * $excess + 2 * $core_area) }]
set height [expr { $core_height + 2 * $margin }]
set width [expr { $height / 2 + 16.5 }]

# Width on whole sites and M5 tracks (0.432 um), height on row pairs (0.54 um).
set width [expr { ceil($width / 0.432) * 0.432 }]
set height [expr { ceil($height / 0.54) * 0.54 }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]

puts [format "Outline: cells %.1f um2 with scan, macros %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr { 100 * $utilization }]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
