#!/usr/bin/env bash
set -uo pipefail
lane_results=$1
top_results=$2
build=$3
stage=${4:-3_place}
here=$(dirname "$0")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rm -rf "$build/lane" "$build/top"
mkdir -p "$build"
passed=0
failed=0

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# NETLISTS
# The netlist of each level at the stage given (placed by default, or 6_final), written from its
# database when the flow has not written it or wrote it before the database.
stage_netlist() {
  local results=$1 design=$2
  local odb=$results/$stage.odb netlist=$results/$stage.v
  if [ -f "$netlist" ] && { [ ! -f "$odb" ] || [ "$netlist" -nt "$odb" ]; }; then
    echo "$netlist"
    return 0
  fi
  [ -f "$odb" ] || return 1
  echo -e "read_db $odb\nwrite_verilog $build/${design}_$stage.v" > "$build/${design}_write.tcl"
  timeout 300 openroad -no_init -no_splash -exit "$build/${design}_write.tcl" > "$build/${design}_write.log" 2>&1 \
    || return 1
  echo "$build/${design}_$stage.v"
}

lane_netlist=$(stage_netlist "$lane_results" pcs_lane) || { fail "no $stage netlist of pcs_lane in $lane_results"; }
top_netlist=$(stage_netlist "$top_results" empoli_pcs) || { fail "no $stage netlist of empoli_pcs in $top_results"; }
[ "$failed" -eq 0 ] || finish

# CELL MODELS AND CHAINS
python3 "$here/cell_models.py" "$kit" "$build/cells" || { fail "cell models from $kit"; finish; }
python3 "$here/scan_chains.py" --netlist "$lane_netlist" --top pcs_lane --library "$kit" \
  --output "$build/lane_chains.txt" | sed 's/^/lane /' || fail "lane chains in $lane_netlist"
python3 "$here/scan_chains.py" --netlist "$top_netlist" --top empoli_pcs --lane "$lane_netlist" --library "$kit" \
  --output "$build/top_chains.txt" | sed 's/^/top /' || fail "top chains in $top_netlist"
[ "$failed" -eq 0 ] || finish

# BUILD
# Both levels build at once, since most of Verilator's time is on one thread.
build_level() {
  local level=$1 chains=$2
  shift 2
  timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb -GCHAINS="$chains" --Mdir "$build/$level" -o scan_sim --build-jobs 2 \
    "$build/cells/cells.v" "$here/../../rtl/models/fakeregfile_128x64.sv" "$@" "$here/scan_dut_$level.sv" \
    "$here/scan_shift_tb.sv" > "$build/${level}_build.log" 2>&1
}

start=$(date +%s)
build_level lane 4 "$lane_netlist" &
lane_build=$!
build_level top 20 "$lane_netlist" "$top_netlist" &
top_build=$!
wait $lane_build || fail "Verilator build of the lane (exit $?), see $build/lane_build.log"
wait $top_build || fail "Verilator build of the top (exit $?), see $build/top_build.log"
echo "builds: $(($(date +%s) - start)) s"
[ "$failed" -eq 0 ] || finish

# SHIFT
for level in lane top; do
  timeout 120 "$build/$level/scan_sim" +chains="$build/${level}_chains.txt" > "$build/${level}_shift.log" 2>&1
  status=$?
  grep -E '^(pass|FAIL) ' "$build/${level}_shift.log" | sed "s/^\(pass\|FAIL\) /\1 $level /"
  passed=$((passed + $(grep -c '^pass ' "$build/${level}_shift.log")))
  failed=$((failed + $(grep -c '^FAIL ' "$build/${level}_shift.log")))
  if [ $status -ne 0 ]; then
    fail "$level shift simulation exit $status$([ $status -eq 124 ] && echo ', time-out after 120 s')"
  elif ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$build/${level}_shift.log"; then
    fail "$level shift simulation ended without its summary"
  fi
done
finish
