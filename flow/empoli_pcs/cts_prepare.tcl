# CLOCK WIRES
# The tree's upper nets and the lane clock trunk run on M6 and M7 (route_layers.tcl), and M6 stands
# for every clock net in the estimate; the leaf nets are short. The platform's clock wire estimate
# (51 ohm/um) would size the tree for wires that it does not have, and M5 (19 ohm/um) put each
# lane's clock pin 10 ps later at SS than M6 does in top-cts-18.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]

# FIFO CLOCKS
# The tree builder puts macro clock pins on a macro tree of their own, which would clock the
# deskew FIFOs well before the flops beside them. Their clock pins leave the net here and join the
# register tree once it is built (cts_repair.tcl).
set ::top_fifo_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::top_fifo_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "Clock tree: [llength $::top_fifo_clocks] FIFO clock pins held back."

# SYNTHESIZED CLOCK GATES
# Synthesis maps its clock gates to ICGx1 in RVT, which took 45 ps and left a 63 ps slew into
# each gate's subtree in the trial tree. They become ICGx2 in LVT, like the rest of the tree.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 939 "Clock tree: $swapped synthesized clock gates to ICGx2 LVT."

# TOP REGISTER ROOT
# The ungated loads of the clock port move behind one buffer by the root, where cts_repair.tcl
# adds delay if those registers come out earlier than the rest. The datapath gate stays on the
# port's net: behind that buffer, the tree builder routed its clock 90 um east to the ungated
# registers' centre and back.
set port_net [[$block findBTerm clk_lane] getNet]
set lane_gates {}
set top_loads {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if { [regexp {^u_clock_control\.u_gate_lane[0-3]\.u_cell$} $name] } {
    lappend lane_gates [$iterm getInst]
  } elseif { $name ne "u_clock_control.u_gate_datapath.u_cell" } {
    lappend top_loads $iterm
  }
}
if { [llength $lane_gates] != 4 } {
  utl::error FLW 941 "Expected four lane clock gates on clk_lane, found [llength $lane_gates]."
}

set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
  clk_lane_top_root]
set gate_box [[lindex $lane_gates 0] getBBox]
$root_buffer setLocation [expr { [$gate_box xMax] + [ord::microns_to_dbu 2.0] }] [$gate_box yMin]
$root_buffer setPlacementStatus PLACED
set top_net [odb::dbNet_create $block clk_lane_top]
$top_net setSigType CLOCK
foreach iterm $top_loads {
  $iterm disconnect
  $iterm connect $top_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $top_net
utl::info FLW 942 "Clock tree: [llength $top_loads] top clock loads behind clk_lane_top_root."

# LANE CLOCKS
# The lane pins and the lane gates' clock inputs leave their nets here, so that the tree is built
# for the top's registers alone. cts_repair.tcl hangs them back on the clock port's net, cuts
# their long wires and balances the lanes with the top's registers.
set ::top_lane_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pcs_lane" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::top_lane_clocks [list [$inst getName] clk [[$iterm getNet] getName]]
  $iterm disconnect
}
foreach gate $lane_gates {
  set iterm [$gate findITerm CLK]
  lappend ::top_lane_clocks [list [$gate getName] CLK [$port_net getName]]
  $iterm disconnect
}
if { [llength $::top_lane_clocks] != 8 } {
  utl::error FLW 946 "Expected four lane clock pins and four lane gates, found [llength $::top_lane_clocks]."
}

global_connect
detailed_placement
