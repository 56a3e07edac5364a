# DESIGN
# The final layout at both timing corners, each with the flow's final extraction
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# PROJECT CONSTRAINTS
# The mode's own file, read once the tree is built, so that every port budget gets the register
# nearest the mean clock arrival as its reference pin.
set source_sdc $::env(HANDOFF_SDC_SOURCE)
set ::clock_tree_built 1
read_sdc $source_sdc
if { ![array exists ::clock_arrival::chosen] } {
  utl::error FLW 972 "$source_sdc took no reference pin from at_mean_arrival."
}

# REFERENCE PINS
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  if { [info exists reference($clock)] && $reference($clock) ne $label } {
    utl::error FLW 973 "$clock has two reference pins, $reference($clock) and $label."
  }
  set reference($clock) $label
  set arrival($clock) {}
  foreach corner $corners {
    lappend arrival($clock) [format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner]
  }
  puts "Hand-off: $clock budgets count from $label ([join $arrival($clock) {, }])"
}

# HAND-OFF CONSTRAINTS
# The sign-off installation's procedures give way to the pins they chose, so that the file reads
# without them. Every other line is copied as it stands.
set input [open $source_sdc]
set output [open $::env(HANDOFF_SDC) w]
while { [gets $input line] >= 0 } {
  if { [regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line] } {
    continue
  }
  if { [regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock] } {
    if { ![info exists reference($clock)] } {
      utl::error FLW 974 "No reference pin for $clock in $source_sdc."
    }
    puts $output "# Budgets of $clock count from the register clock pin nearest its mean arrival"
    puts $output "# ([join $arrival($clock) {, }], with the driving cell that this file sets on the clock port)."
    puts $output "${head}\[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]"
    continue
  }
  if { [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/signoff/} $line] } {
    utl::error FLW 975 "Line of $source_sdc left unresolved: $line"
  }
  puts $output $line
}
close $input
close $output
