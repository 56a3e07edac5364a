# The buffers left driving nothing on a net that lost its port. The RTL ties scan outputs low
# through a buffer each, and the tie cells behind them go afterwards with scan_remove_idle_ties.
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

# The clock gate, port or other driver of a register's clock net before the tree is built
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Chains first_chain onward through the flops, one clock-gate group after the other. A link
# between two flops behind different gates crosses two branches of the tree, whose arrivals part
# by up to 45 ps at the fast corner, and in top-cts-11 nearly every such link took hold buffers.
# Each group is crossed into once.
# The groups are taken west to east by their centre, and each group in columns 4 um wide, down
# one column and up the next. The sequence is then cut into chains of equal length.
proc scan_stitch_groups {flops first_chain chains} {
  set block [ord::get_db_block]
  set members {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend members [clock_group $flop] [list $flop $x $y]
  }

  set centres {}
  dict for {group entries} $members {
    set sum 0.0
    foreach entry $entries {
      set sum [expr { $sum + [lindex $entry 1] }]
    }
    lappend centres [list $group [expr { $sum / [llength $entries] }]]
  }
  set column [ord::microns_to_dbu 4.0]
  set ordered {}
  foreach centre [lsort -real -index 1 $centres] {
    set keyed {}
    foreach entry [dict get $members [lindex $centre 0]] {
      lassign $entry flop x y
      set index [expr { $x / $column }]
      lappend keyed [list $flop [expr { $index * 1000000000 + ($index % 2 == 0 ? $y : 500000000 - $y) }]]
    }
    foreach entry [lsort -integer -index 1 $keyed] {
      lappend ordered [lindex $entry 0]
    }
  }
  set count [llength $ordered]

  for {set part 0} {$part < $chains} {incr part} {
    set chain [expr { $first_chain + $part }]
    set chain_flops [lrange $ordered [expr { $part * $count / $chains }] \
      [expr { ($part + 1) * $count / $chains - 1 }]]

    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach flop $chain_flops {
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
    utl::info FLW 940 "Scan: chain $chain has [llength $chain_flops] flops in [dict size $members] clock groups."
  }
}
