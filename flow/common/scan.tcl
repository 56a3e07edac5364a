# Replaces each DFFHQN by the SDFH of its drive and Vt, and joins the scan enables of the
# scan flops and of the clock gates to the enable port. Flops whose names match one of the
# keep patterns (synchronizer first stages) stay plain. Scan inputs are joined by scan_stitch.
proc scan_replace {enable_port {keep_patterns {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $enable_port]

  set replaced 0
  set kept 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive vt] } {
      set name [$inst getName]
      if { [scan_matches $name $keep_patterns] } {
        incr kept
        continue
      }
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
      dict for {pin net} $nets {
        if { $net ne "NULL" } {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $enable
      incr replaced
    } elseif { [string match ICG* [$master getName]] } {
      set test_enable [$inst findITerm SE]
      $test_enable disconnect
      $test_enable connect $enable
      incr gates
    }
  }
  scan_remove_idle_ties
  utl::info FLW 910 "Scan: $replaced flops replaced, $kept kept plain, $gates clock gates on $enable_port."
}

# Stitches the scan flops into chains by location. The flops are cut into as many vertical
# stripes of equal count as there are chains; each chain runs down the west half of its
# stripe and back up the east half, so that it starts and ends near the north edge.
proc scan_stitch {in_port out_port chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      if { [$inst getPlacementStatus] eq "NONE" } {
        utl::error FLW 911 "Scan stitching needs placed flops; [$inst getName] is not placed."
      }
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set stripe [lrange $flops $first $last]
    set half [expr { [llength $stripe] / 2 }]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr { $half - 1 }]]]
    set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]

    set previous [scan_port_net "$in_port\[$chain\]"]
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
    set output [$block findBTerm "$out_port\[$chain\]"]
    $output disconnect
    $output connect $previous
    utl::info FLW 912 "Scan: chain $chain has [llength $stripe] flops."
  }
  scan_remove_idle_ties
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# The net of a port, created if the netlist left the port unconnected
proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 913 "Scan port $port does not exist."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Tie cells whose every load moved to a scan net
proc scan_remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm getSigType] eq "SIGNAL"
           && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
    }
  }
}
