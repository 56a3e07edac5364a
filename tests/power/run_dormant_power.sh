#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
platform=$root/build/platform/asap7_noslvt
sdc=$root/constraints/empoli_pcs.func.sdc
corners="SS TT"
limit_pct=12
min_annotated_pct=99
window_cycles=660
top_netlist=
top_spef=
lane_netlist=
lane_spef=
top_placement=
activity=
build=
jobs=4
start=$SECONDS

fail() {
  echo "FAIL $*"
  kill $(jobs -p) 2> /dev/null
  echo "dormant power: $((SECONDS - start)) s"
  exit 1
}

# ARGUMENTS
# --top-placement is for development before the top is routed. It writes the top's netlist from
# the placed database and estimates its wires from the placement, without a clock tree.
# --activity takes the bench runs of an earlier check (its logs and VCDs) instead of simulating
# again. They must come from the same netlists, which a hash of both netlists guards.
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "no value for $1"
  case $1 in
    --top) top_netlist=$(realpath -m "$2") ;;
    --top-spef) top_spef=$(realpath -m "$2") ;;
    --lane) lane_netlist=$(realpath -m "$2") ;;
    --lane-spef) lane_spef=$(realpath -m "$2") ;;
    --top-placement) top_placement=$(realpath -m "$2") ;;
    --platform) platform=$(realpath -m "$2") ;;
    --activity) activity=$(realpath -m "$2") ;;
    --build) build=$(realpath -m "$2") ;;
    --jobs) jobs=$2 ;;
    --window-cycles) window_cycles=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2
done

# INPUTS
[ -n "$build" ] || fail "no --build folder"
[ -n "$lane_netlist" ] && [ -n "$lane_spef" ] || fail "the lane needs --lane and --lane-spef"
if [ -n "$top_placement" ]; then
  [ -z "$top_netlist$top_spef" ] || fail "--top-placement replaces --top and --top-spef"
  inputs="$top_placement"
else
  [ -n "$top_netlist" ] && [ -n "$top_spef" ] || fail "the top needs --top and --top-spef"
  inputs="$top_netlist $top_spef"
fi
for file in $inputs "$lane_netlist" "$lane_spef" "$sdc" "$root/rtl/models/fakeregfile_128x64.sv" \
  "$root/tb/empoli_pcs_tb.sv"; do
  [ -s "$file" ] || fail "missing input $file"
done
[ -d "$kit" ] || fail "missing cell models $kit"
liberty_dir=$platform/lib/NLDM
for corner in $corners; do
  for vt in R L; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      count=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib* 2> /dev/null | wc -l)
      [ "$count" -eq 1 ] || fail "expected one ${group} ${vt}VT $corner library in $liberty_dir, found $count"
    done
  done
  [ -s "$liberty_dir/fakeregfile_128x64_${corner}.lib" ] || fail "missing input $liberty_dir/fakeregfile_128x64_${corner}.lib"
done
if [ -n "$activity" ]; then
  case "$activity/" in
    "$build"/*) fail "--activity $activity lies inside the --build folder, which is cleared" ;;
  esac
  for file in workload.log dormant.log workload.vcd dormant.vcd netlists.sha256; do
    [ -s "$activity/$file" ] || fail "missing activity $activity/$file"
  done
fi
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# PLACED TOP
if [ -n "$top_placement" ]; then
  echo "note: top netlist and wires from the placement $top_placement, not from the final layout"
  top_netlist=$build/top_placement.v
  top_spef=$build/top_placement.spef
  POWER_LIBERTY_DIR=$liberty_dir POWER_PLATFORM_DIR=$platform POWER_SDC=$sdc \
    POWER_TOP_PLACEMENT=$top_placement POWER_TOP_NETLIST=$top_netlist POWER_TOP_SPEF=$top_spef \
    timeout 900 openroad -no_init -no_splash -threads 2 -exit "$here/placement_parasitics.tcl" \
    > "$build/placement.log" 2>&1 || fail "top netlist and wires from $top_placement, see $build/placement.log"
  [ -s "$top_netlist" ] && [ -s "$top_spef" ] || fail "no top netlist or wires written, see $build/placement.log"
fi

# CLOCK CELLS
python3 "$here/clock_tree.py" "$top_netlist" "$lane_netlist" "$build/clock_cells.tsv" > "$build/clock_tree.log" 2>&1 \
  || fail "clock network of the netlists: $(tail -1 "$build/clock_tree.log")"

# RUNS
if [ -n "$activity" ]; then
  echo "note: bench runs reused from $activity"
  for test in workload dormant; do
    ln -s "$activity/$test.log" "$build/$test.log"
    ln -s "$activity/$test.vcd" "$build/$test.vcd"
  done
  cat "$lane_netlist" "$top_netlist" | sha256sum | cmp -s - "$activity/netlists.sha256" \
    || fail "activity in $activity comes from other netlists"
else
  cat "$lane_netlist" "$top_netlist" | sha256sum > "$build/netlists.sha256"
  python3 "$root/tests/scan/cell_models.py" "$kit" "$build/cells" || fail "cell models from $kit"
  python3 "$here/trace_config.py" "$build/cells/cells.v" "$build/trace.vlt" || fail "trace configuration"

  # The fast code is compiled without optimization to shorten the build. Each run still takes well
  # under a minute.
  echo "building the gate-level bench"
  timeout 3600 verilator --cc --exe --build --timing --trace --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module power_window_tb \
    --Mdir "$build/obj" -o power_sim --build-jobs "$jobs" --output-split 20000 --output-split-cfuncs 2000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
    "$build/trace.vlt" "$build/cells/cells.v" "$root/rtl/models/fakeregfile_128x64.sv" "$lane_netlist" \
    "$top_netlist" "$root/tb/empoli_pcs_tb.sv" "$here/power_window_tb.sv" "$here/power_main.cpp" \
    > "$build/build.log" 2>&1 || fail "Verilator build (exit $?), see $build/build.log"
  echo "build: $((SECONDS - start)) s"

  for test in workload dormant; do
    timeout 3600 "$build/obj/power_sim" +test=$test +window_cycles=$window_cycles +vcd="$build/$test.vcd" \
      > "$build/$test.log" 2>&1 &
    eval "${test}_run=$!"
  done
  for test in workload dormant; do
    run=${test}_run
    wait "${!run}"
    eval "${test}_status=$?"
  done
  echo "runs: $((SECONDS - start)) s"
fi
for test in workload dormant; do
  status=${test}_status
  status=${!status:-0}
  log=$build/$test.log
  last=$(grep -v '^- ' "$log" | grep -v '^%Error\|^%Warning\|^Aborting' | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|POWER FAIL' "$log" || [ "$status" -ne 0 ]; then
    fail "$test gate-level run (exit $status): $(grep -m1 'BENCH FAIL\|POWER FAIL\|power_sim:' "$log" || echo "$last")"
  fi
  grep -q 'power window closes' "$log" || fail "$test run never closed its power window"
  [ -s "$build/$test.vcd" ] || fail "$test run wrote no activity"
done

# WINDOWS
# The dormant run's power window must lie inside the bench's own quiet window.
note_time() {
  grep -m1 "] $2" "$build/$1.log" | sed 's/^\[\([0-9.]*\) ns\].*/\1/'
}
quiet_start=$(note_time dormant "dormant window starts")
quiet_end=$(note_time dormant "dormant window ends")
window_start=$(note_time dormant "power window opens")
window_end=$(note_time dormant "power window closes")
[ -n "$quiet_start" ] && [ -n "$quiet_end" ] && [ -n "$window_start" ] && [ -n "$window_end" ] \
  || fail "dormant run lacks its window notes"
awk -v a="$quiet_start" -v b="$window_start" -v c="$window_end" -v d="$quiet_end" \
  'BEGIN { exit !(a <= b && c <= d) }' \
  || fail "power window $window_start to $window_end ns is not inside the dormant window $quiet_start to $quiet_end ns"
echo "note: dormant power window $window_start to $window_end ns, inside the dormant window $quiet_start to $quiet_end ns"
echo "note: workload power window $(note_time workload "power window opens") to" \
  "$(note_time workload "power window closes") ns, inside the receive throughput window"

# POWER
# Every corner reads the same two activity files. The two runs of a corner go side by side.
for corner in $corners; do
  for test in workload dormant; do
    results=$build/$corner/$test
    mkdir -p "$results"
    POWER_LIBERTY_DIR=$liberty_dir POWER_CORNER=$corner POWER_SDC=$sdc POWER_LANE_NETLIST=$lane_netlist \
      POWER_LANE_SPEF=$lane_spef POWER_TOP_NETLIST=$top_netlist POWER_TOP_SPEF=$top_spef \
      POWER_VCD=$build/$test.vcd POWER_VCD_SCOPE=power_window_tb/bench/dut POWER_RESULTS=$results \
      POWER_CLOCK_CELLS=$build/clock_cells.tsv \
      timeout 1800 sta -no_init -threads 1 -exit "$here/dormant_power.tcl" > "$results.log" 2>&1 &
    eval "${test}_power=$!"
  done
  for test in workload dormant; do
    power=${test}_power
    wait "${!power}"
    status=$?
    [ $status -eq 0 ] || fail "$corner $test power analysis (exit $status): $(grep -m1 '^Error' "$build/$corner/$test.log")"
    grep -h 'unannotated drivers' "$build/$corner/$test.log" | sed "s/^/note: $corner $test parasitics: /"
  done
done
echo "power analysis: $((SECONDS - start)) s"

corner_arguments=
for corner in $corners; do
  corner_arguments="$corner_arguments --corner $corner $build/$corner"
done
python3 "$here/power_ratio.py" $corner_arguments --limit-pct $limit_pct --min-annotated-pct $min_annotated_pct
status=$?
echo "dormant power: $((SECONDS - start)) s"
exit $status
