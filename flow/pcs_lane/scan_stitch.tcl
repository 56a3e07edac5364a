source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# The pins are placed in the floorplan, so the flow skips this early placement. The chains
# are stitched by location, which needs a first placement: a coarse one without timing serves.
global_placement -skip_io -density [place_density_with_lb_addon] -overflow 0.3
scan_stitch scan_in scan_out 4
