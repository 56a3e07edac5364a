# Replaces each DFFHQN by the SDFH of its drive and Vt, and joins the scan enables of the
# scan flops and of the clock gates to the enable port. Flops whose names match one of the
# keep patterns (synchronizer first stages) stay plain. Scan inputs are joined by scan_stitch_groups.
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
