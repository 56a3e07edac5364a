# SIGNAL AND CLOCK LAYERS
# Signals on M2 to M7, over the lanes on M6 and M7 only, since the lanes take M1 to M5. The
# clock's upper nets (those that drive no register) run on M6 and M7, the lane clock trunk among
# them, and M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M6-M7

# CAPACITY
# M5 to M7 carry a tenth of the band's wiring but the whole crossing of each deskew FIFO, whose
# macro closes M1 to M4. Their reserve for the detailed router is cut from the platform's 0.25 to
# 0.15, which leaves M2 to M4, where the pins crowd, as they were.
set_global_routing_layer_adjustment M5-M7 0.15

# About 80 nets that cross deskew FIFO 1's column did not fit its M6 with the reserve, and global
# routing sent them down over u_lane1 on M7 and back (top-route-1). With no reserve on M6 all but
# four stayed in the band in a trial, without overflow.
set_global_routing_layer_adjustment M6 0.0

# CLOCK RULES
# The tree builder gives its nets a rule of double spacing. In the band's centre the router's
# congestion loop then dropped the rule one net a round, ten iterations each, and did not end, so
# the top's own tree takes the default rule. The lane clock trunk keeps its rule of double width
# and spacing on M6 and M7 (cts_repair.tcl).
set rule_nets 0
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    continue
  }
  if { [$rule getName] eq "clk_trunk" } {
    incr trunk_nets
  } else {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
utl::info FLW 951 "Routing: $rule_nets clock nets set to the default rule, $trunk_nets trunk nets keep clk_trunk."
