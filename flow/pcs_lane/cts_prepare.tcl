# CLOCK WIRES
# The tree is routed on M4 and M5. The platform's clock wire estimate (51 ohm/um) is far above
# M5 (19 ohm/um) and would size the tree for wires that it does not have.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCKS
# The tree builder puts macro clock pins on a macro tree of their own, which clocks the register
# files well before their flops and costs hold buffers. Their clock pins leave the net here and
# join the register tree once it is built (cts_repair.tcl).
set ::lane_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::lane_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "Clock tree: [llength $::lane_macro_clocks] register file clock pins held back."

# SYNTHESIZED CLOCK GATES
# Synthesis maps its clock gates to ICGx1 in RVT, while the tree's buffers are LVT. An RVT gate
# slows down more at the slow corner than the buffers around it, so the groups behind the gates
# and the ungated registers part by about 20 ps more at SS than at FF, and no delay at a group's
# entry settles both corners (lane-cts-4). They become ICGx2 in LVT, as at the top.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 938 "Clock tree: $swapped synthesized clock gates to ICGx2 LVT."
