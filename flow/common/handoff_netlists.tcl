# DESIGN
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PHYSICAL-ONLY CELLS
# Taps, fill and decaps have supply pins only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $physical } {
    incr placed
  }
}
if { $placed == 0 } {
  utl::error FLW 976 "The layout holds no tap, fill or decap cell."
}
puts "Hand-off: $placed physical-only cells of [llength $physical] masters"

# NETLISTS
# The logical netlist as the flow writes it, and the physical one with every cell and the
# supply connections, for layout-versus-schematic at the next level.
set name [[ord::get_db_block] getName]
write_verilog -remove_cells $physical $::env(HANDOFF_LEVEL_DIR)/$name.v
write_verilog -include_pwr_gnd $::env(HANDOFF_LEVEL_DIR)/${name}_physical.v
