# Copy of the placed top with four faults that scripts/check_floorplan.tcl must report.
set results $::env(RESULTS)
set copy $::env(COPY)
file copy -force $results/2_1_floorplan.odb $copy/2_1_floorplan.odb
read_db $results/3_place.odb
set block [ord::get_db_block]

# FIFO 2 mirrored, so that its pins face the east edge
set fifo [$block findInst u_rx_deskew.u_fifo2.u_macro]
$fifo setPlacementStatus PLACED
$fifo setOrient MY
$fifo setPlacementStatus FIRM

# Lane 3 moved 6 um east, which widens its channel to 12 um
set lane [$block findInst u_lane3]
lassign [$lane getOrigin] x y
$lane setPlacementStatus PLACED
$lane setOrigin [expr { $x + 6000 }] $y
$lane setPlacementStatus FIRM

# One SerDes pin moved to the north edge
set pin [lindex [[$block findBTerm {serdes_rx_data_l1[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr { $x - 12 }] [expr { $top - 192 }] [expr { $x + 12 }] $top

# One chain cut at a scan flop's input
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $copy/3_place.odb
