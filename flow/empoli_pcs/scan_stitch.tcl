source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# The pins are placed in the floorplan, so the flow skips this early placement. The chains are
# stitched by location, which needs a first placement without timing.
global_placement -skip_io -density [place_density_with_lb_addon]

# The clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_port {inst} {
  set sink [$inst findITerm CLK]
  while { 1 } {
    set net [$sink getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set sink [$driver findITerm CLK]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set sink [$driver findITerm A]
    } else {
      return ""
    }
  }
}

# The buffers left driving nothing on a net that lost its port. The RTL ties the top's scan outputs
# low through a buffer each, and the tie cells behind them go afterwards with scan_remove_idle_ties.
proc remove_idle_buffers {net} {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Chains first_chain onward through the flops by location: the flops are cut into as many
# vertical stripes of equal count as there are chains, and each chain runs down the west half of
# its stripe and back up the east half.
proc stitch_domain {flops first_chain chains} {
  set block [ord::get_db_block]
  set placed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]

  for {set stripe 0} {$stripe < $chains} {incr stripe} {
    set chain [expr { $first_chain + $stripe }]
    set members [lrange $placed [expr { $stripe * $count / $chains }] \
      [expr { ($stripe + 1) * $count / $chains - 1 }]]
    set half [expr { [llength $members] / 2 }]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr { $half - 1 }]]]
    set up [lsort -integer -increasing -index 2 [lrange $members $half end]]

    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach entry [concat $down $up] {
      set flop [lindex $entry 0]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_[$flop getName]_QN"]
        [$flop findITerm QN] connect $previous
      }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    remove_idle_buffers $tied
    utl::info FLW 940 "Scan: chain $chain has [llength $members] flops."
  }
}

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
stitch_domain [dict get $domains clk_fabric] 0 1
stitch_domain [dict get $domains clk_lane] 1 3
scan_remove_idle_ties
