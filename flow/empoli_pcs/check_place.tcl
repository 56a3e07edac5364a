source $::env(SCRIPTS_DIR)/load.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "CHECK FAIL: $message"
}

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC of the mode under check must read without a warning: a name that matches nothing
# (STA-0391, STA-0450 and the like) is an error here.
set sdc constraints/empoli_pcs.$::env(CHECK_MODE).sdc
if { [info exists ::env(CHECK_SDC)] } {
  set sdc $::env(CHECK_SDC)
}
utl::teeStringBegin
read_sdc $::env(PROJECT_ROOT)/$sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {(WARNING|ERROR) (STA|ORD|ODB)-\d+} $line] } {
    fail "$sdc: $line"
  }
}

# Every endpoint constrained, every register clocked, no combinational loop
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [string trim [utl::teeStringEnd]]
if { $setup ne "" } {
  fail "$sdc: check_setup reports [llength [split $setup "\n"]] lines"
}

# Every crossing between the two clocks is bounded by an exception: a path from one clock to the
# other that is still timed as a synchronous path points at a crossing without a wrapper.
if { $::env(CHECK_MODE) eq "func" } {
  foreach {from to} {clk_lane clk_fabric clk_fabric clk_lane} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                        -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      if { ![$path_end is_path_delay] } {
        fail "unbounded crossing $from to $to at [get_full_name [[$path_end path] pin]]"
      }
    }
  }
}

if { $::env(CHECK_MODE) eq "func" } {
  # PLACEMENT
  if { [catch { check_placement -verbose } message] } {
    fail "check_placement: $message"
  }

  # SUPPLIES
  # Every supply pin on its net, and the grid connected from the M9 straps down to every cell
  # and macro.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      fail "$net grid: $message"
    }
  }
}

if { [llength $failures] > 0 } {
  utl::error FLW 950 "[llength $failures] checks failed on the placed top in mode $::env(CHECK_MODE)."
}
puts "CHECK PASS: placed top and $sdc"
