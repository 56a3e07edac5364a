read_db $::env(DATABASE)
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] .. flow empoli_pcs route_layers.tcl]

set block [ord::get_db_block]
set fifo [[$block findInst u_rx_deskew.u_fifo1.u_macro] getBBox]
set lane [[$block findInst u_lane1] getBBox]

# TRIALS
switch $::env(TRIAL) {
  base {}
  stacks {
    set removed 0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] } { continue }
          set via [$box getBlockVia]
          if { $via eq "NULL" } { set via [$box getTechVia] }
          if { ![regexp -nocase {^(via56|via6_7|via7_8)} [$via getName]] } { continue }
          lassign [$box getViaXY] x y
          if { $x > [$fifo xMin] && $x < [$fifo xMax] && $y > [$fifo yMin] && $y < [$fifo yMax] } {
            odb::dbSBox_destroy $box
            incr removed
          }
        }
      }
    }
    puts "Trial: $removed stack vias removed over FIFO 1"
  }
  closed {
    foreach layer {M6 M7} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$lane xMin] [$lane yMin] [$lane xMax] [$lane yMax]
    }
    puts "Trial: M6 and M7 closed over u_lane1"
  }
  m6 {
    set_global_routing_layer_adjustment M6 0.0
    puts "Trial: M6 without reserve"
  }
  default {
    utl::error FLW 960 "Unknown trial $::env(TRIAL)."
  }
}

global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(TRIAL)_congestion.rpt
write_guides $::env(TRIAL).guide

# NETS THAT DIVE OVER THE LANES
# A net counts when one of its M6 or M7 guides reaches more than 6 um below the band over a lane.
set depth [expr { [$lane yMax] - [ord::microns_to_dbu 6.0] }]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pcs_lane" } {
    lappend lanes [$inst getName] [$inst getBBox]
  }
}
set deep [dict create]
set guides [open $::env(TRIAL).guide]
while { [gets $guides line] >= 0 } {
  if { [llength $line] == 1 && $line ni {( )} } {
    set net $line
  } elseif { [llength $line] == 5 && [lindex $line 4] in {M6 M7} } {
    lassign $line x_low y_low x_high y_high
    foreach {name box} $lanes {
      if { $y_low < $depth && $x_high > [$box xMin] && $x_low < [$box xMax] } {
        dict set deep $name $net 1
      }
    }
  }
}
close $guides
foreach {name box} $lanes {
  set count [expr { [dict exists $deep $name] ? [dict size [dict get $deep $name]] : 0 }]
  puts "Trial $::env(TRIAL): $count nets with guides deep over $name"
}
