# The clock pins from a register's clock pin up to the clock port, through buffers, inverters and
# clock gates. The walk also stops below the instance named in stop.
proc clock_path { iterm { stop "" } } {
  set path [list $iterm]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return $path
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] eq $stop } {
      return $path
    } elseif { [regexp {^ICG} $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return $path
    }
    lappend path $iterm
  }
}

# Registers grouped by their nearest clock gate up the tree ("ungated" without one). Each group is
# keyed by its entry: the highest pin of the tree above all its registers that no other group's
# register lies behind, as {instance pin}. The gate named in merge and everything behind it count
# as the group named after it.
proc register_groups { pins { stop "" } { merge {} } } {
  set groups {}
  set paths {}
  set users {}
  foreach pin $pins {
    set path [clock_path [sta::sta_to_db_pin $pin] $stop]
    set group ungated
    foreach iterm [lrange $path 1 end] {
      set gate [$iterm getInst]
      if { [regexp {^ICG} [[$gate getMaster] getName]] } {
        set group [$gate getName]
        if { [dict exists $merge $group] } {
          set group [dict get $merge $group]
        }
        break
      }
    }
    dict lappend groups $group $pin
    dict set paths $group $path
    foreach iterm $path {
      dict set users $iterm $group [expr { [dict exists $users $iterm $group] ? [dict get $users $iterm $group] + 1 : 1 }]
    }
  }
  set entries {}
  dict for {group members} $groups {
    set entry ""
    foreach iterm [lreverse [dict get $paths $group]] {
      if { [dict get $users $iterm] eq [list $group [llength $members]] } {
        set entry [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        break
      }
    }
    if { $entry eq "" } {
      utl::error FLW 949 "Clock balance: no pin of the tree serves the group $group alone."
    }
    dict set entries $entry [list $group $members]
  }
  return $entries
}

# Mean register arrival of the given clock pins at the slow and the fast corner, midway between
# early and late. With both corners loaded, a pin's late arrival is the slow corner's and its early
# one the fast corner's, and every cell and net is derated by 5%.
proc register_arrival { pins } {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr { $slow + [get_property $pin arrival_max_rise] / 1.05 }]
    set fast [expr { $fast + [get_property $pin arrival_min_rise] / 0.95 }]
  }
  return [list [expr { $slow / [llength $pins] }] [expr { $fast / [llength $pins] }]]
}

# One buffer more in front of a clock pin, at the pin or the given height above it.
# insert_buffer stops on a hierarchical netlist here, so the buffer is made in the database.
proc delay_pin { inst_name pin_name cell { rise 0.0 } } {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set index [incr ::clock_balance_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_balance_$index]
  $buffer setLocation [$box xMin] [expr { [$box yMax] + [ord::microns_to_dbu $rise] }]
  $buffer setPlacementStatus PLACED
  set delayed_net [odb::dbNet_create $block clk_balanced_$index]
  $delayed_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed_net
  $iterm connect $delayed_net
  return $buffer
}
set ::clock_balance_buffers 0
