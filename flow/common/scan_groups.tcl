# The buffers left driving nothing on a net that lost its port. The RTL ties scan outputs low
# through a buffer each, and the tie cells behind them go afterwards with scan_remove_idle_ties.
# Buffers named in keep stay, and so does their net.
proc remove_idle_buffers {net {keep {}}} {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getInst] getName] in $keep } {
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

# Column order of a point: columns 4 um wide, down one column and up the next
proc scan_column_key { x y } {
  set index [expr { $x / [ord::microns_to_dbu 4.0] }]
  return [expr { $index * 1000000000 + ($index % 2 == 0 ? $y : 500000000 - $y) }]
}

# The flops in entries ({flop x y} each) in column order
proc scan_column_order { entries } {
  set keyed {}
  foreach entry $entries {
    lassign $entry flop x y
    lappend keyed [list $flop [scan_column_key $x $y]]
  }
  return [lmap entry [lsort -integer -index 1 $keyed] { lindex $entry 0 }]
}

# The nearest clock gate up the built tree from a register's clock pin, or the port or root
# driver that the walk ends at
proc scan_tree_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if { ![regexp {^(BUF|INV)} $master] || [string match *_root [$gate getName]] } {
      return [$gate getName]
    }
    set net [[$gate findITerm A] getNet]
  }
}

# The port's buffer, once placement has put one between the port and the chain: the one buffer
# on the port's net, or ""
proc scan_port_buffer { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    return ""
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  return [expr { [string match BUF* [[$buffer getMaster] getName]] ? $buffer : "" }]
}

# Chains first_chain onward through the flops in the given order, cut into chains of equal length.
# Once placement has buffered the ports (port_buffers 1), each chain starts at its input port's
# buffer and ends at its output port's buffer, which stay.
proc scan_connect { ordered first_chain chains groups { port_buffers 0 } } {
  set block [ord::get_db_block]
  set count [llength $ordered]
  set inputs {}
  set outputs {}
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    dict set inputs $chain [expr { $port_buffers ? [scan_port_buffer "scan_in\[$chain\]"] : "" }]
    dict set outputs $chain [expr { $port_buffers ? [scan_port_buffer "scan_out\[$chain\]"] : "" }]
    if { $port_buffers && ([dict get $inputs $chain] eq "" || [dict get $outputs $chain] eq "") } {
      utl::error FLW 983 "Scan: chain $chain has no buffer at its input or output port."
    }
  }
  set keep {}
  foreach buffer [concat [dict values $inputs] [dict values $outputs]] {
    if { $buffer ne "" } {
      lappend keep [$buffer getName]
    }
  }
  for {set part 0} {$part < $chains} {incr part} {
    set chain [expr { $first_chain + $part }]
    set chain_flops [lrange $ordered [expr { $part * $count / $chains }] \
      [expr { ($part + 1) * $count / $chains - 1 }]]

    set input_buffer [dict get $inputs $chain]
    set output_buffer [dict get $outputs $chain]
    if { $input_buffer ne "" } {
      set previous [[$input_buffer findITerm Y] getNet]
    } else {
      set previous [scan_port_net "scan_in\[$chain\]"]
    }
    foreach flop $chain_flops {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      remove_idle_buffers $old $keep
      set previous [[$flop findITerm QN] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_[$flop getName]_QN"]
        [$flop findITerm QN] connect $previous
      }
    }
    if { $output_buffer ne "" } {
      set output [$output_buffer findITerm A]
    } else {
      set output [$block findBTerm "scan_out\[$chain\]"]
    }
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    remove_idle_buffers $tied $keep
    utl::info FLW 940 "Scan: chain $chain has [llength $chain_flops] flops in $groups clock groups."
  }
}

# Chains first_chain onward through the flops, one clock-gate group after the other. A link
# between two flops behind different gates crosses two branches of the tree, whose arrivals part
# by up to 45 ps at the fast corner, and in top-cts-11 nearly every such link took hold buffers.
# Each group is crossed into once. The groups are taken west to east by their centre, and each
# group in columns 4 um wide, down one column and up the next. Once the tree is built, each group
# is taken leaf by leaf as well, the leaves in column order of their centres (by_leaf): a link
# between two leaves of one group took 0.44 hold buffers at the top and 0.22 in the lane, and a
# link on one leaf none (hold_buffers.rst).
proc scan_stitch_groups {flops first_chain chains {by_leaf 0}} {
  set members {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set group [expr { $by_leaf ? [scan_tree_group $flop] : [clock_group $flop] }]
    dict lappend members $group [list $flop $x $y]
  }

  set centres {}
  dict for {group entries} $members {
    set sum 0.0
    foreach entry $entries {
      set sum [expr { $sum + [lindex $entry 1] }]
    }
    lappend centres [list $group [expr { $sum / [llength $entries] }]]
  }
  set ordered {}
  foreach centre [lsort -real -index 1 $centres] {
    set entries [dict get $members [lindex $centre 0]]
    if { !$by_leaf } {
      lappend ordered {*}[scan_column_order $entries]
      continue
    }
    set leaves {}
    foreach entry $entries {
      dict lappend leaves [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set keyed {}
    dict for {leaf leaf_entries} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $leaf_entries {
        set sum_x [expr { $sum_x + [lindex $entry 1] }]
        set sum_y [expr { $sum_y + [lindex $entry 2] }]
      }
      set size [llength $leaf_entries]
      lappend keyed [list $leaf [scan_column_key [expr { int($sum_x / $size) }] [expr { int($sum_y / $size) }]]]
    }
    foreach leaf [lsort -integer -index 1 $keyed] {
      lappend ordered {*}[scan_column_order [dict get $leaves [lindex $leaf 0]]]
    }
  }
  scan_connect $ordered $first_chain $chains [dict size $members] $by_leaf
}
