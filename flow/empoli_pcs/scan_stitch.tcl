source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_groups.tcl

# The pins are placed in the floorplan, so the flow skips this early placement. The chains are
# stitched by location, which needs a first placement without timing.
global_placement -skip_io -density [place_density_with_lb_addon]

# TOP CHAINS
# The top's four chains are kept per clock domain, so no chain needs a lockup latch: chain 0
# holds the clk_fabric registers and chains 1 to 3 the clk_lane registers. The lanes' chains
# (ports 4 to 19) pass through the partitions and are stitched there.
set domains [dict create clk_fabric {} clk_lane {}]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port $inst]
  if { ![dict exists $domains $port] } {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$port', not from clk_lane or clk_fabric."
  }
  dict lappend domains $port $inst
}
scan_stitch_groups [dict get $domains clk_fabric] 0 1
scan_stitch_groups [dict get $domains clk_lane] 1 3
scan_remove_idle_ties
