# CLOCK GATES
# The four lane gates and the datapath gate stand in a column beside the clk_lane pin, where the
# lane clock's root is, one row pair apart, clear of the row-end and well taps. They are fixed
# there, so that all five stay within a few um of the root. The macro placer refuses fixed
# standard cells, so this follows the taps.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^u_clock_control\.u_gate_\w+\.u_cell$} [$inst getName]] } {
    lappend gates [$inst getName]
  }
}
if { [llength $gates] != 5 } {
  utl::error FLW 935 "Expected five clock gates under u_clock_control, found [llength $gates]."
}
# Each gate drives a long wire along the band, to a lane's clock pin or to the datapath's tree,
# which the wrapper's ICGx1 in RVT would drive with a 100 ps slew.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate $gates {
  [$block findInst $gate] swapMaster $strong_gate
}

set clock_box [[lindex [[$block findBTerm clk_lane] getBPins] 0] getBBox]
set y [expr { 0.54 * round(([ord::dbu_to_microns [$clock_box yMin]] - 1.35) / 0.54) }]
foreach gate [lsort $gates] {
  set orientation R0
  foreach row [$block getRows] {
    if { [lindex [$row getOrigin] 1] == [ord::microns_to_dbu $y] } {
      set orientation [$row getOrient]
    }
  }
  place_inst -name $gate -origin [list 2.16 $y] -orientation $orientation -status FIRM
  puts [format "Macros: $gate at (2.160, %.3f) %s" $y $orientation]
  set y [expr { $y + 0.54 }]
}
