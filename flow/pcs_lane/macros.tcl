set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_middle [ord::dbu_to_microns [expr { ([$core yMin] + [$core yMax]) / 2 }]]

# CODEWORD BUFFER
# The two register files stand upright on the east edge of the core, over the receive path,
# stacked at mid height with their pin edge (west, M4) facing the decoder. Their origins sit
# on the site grid in x and on the M4 pitch (0.048 um) in y, so that every pin lies on a track.
set buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend buffers [$inst getName]
  }
}
if { [llength $buffers] != 2 } {
  utl::error FLW 902 "Expected two fakeregfile_128x64 instances, found [llength $buffers]: $buffers"
}

set stack_bottom [expr { $core_middle - 33.6 }]
foreach name [lsort $buffers] {
  set x [expr { $core_left + 0.054 * floor(($core_right - 8.36 - $core_left) / 0.054) }]
  set y [expr { 0.048 * round($stack_bottom / 0.048) }]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set stack_bottom [expr { $y + 33.6 }]
}
