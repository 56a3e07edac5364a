source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_groups.tcl

# The pins are placed in the floorplan, so the flow skips this early placement. The chains
# are stitched by location, which needs a first placement: a coarse one without timing serves.
global_placement -skip_io -density [place_density_with_lb_addon] -overflow 0.3

# Stitched by location alone, 1,238 of the lane's links crossed between two clock-gate groups and
# took 1,583 hold buffers in lane-route-3. The chains now run through one group after the other.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
scan_stitch_groups $flops 0 4
scan_remove_idle_ties
