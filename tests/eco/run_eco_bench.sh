#!/usr/bin/env bash
set -uo pipefail
bench=${1:?usage: run_eco_bench.sh BENCH LANE_NETLIST TOP_NETLIST BUILD TEST...}
lane_netlist=$2
top_netlist=$3
build=$4
shift 4
here=$(dirname "$0")
root=$here/../..
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

for file in "$bench" "$lane_netlist" "$top_netlist"; do
  [ -s "$file" ] || { echo "FAIL $file is missing"; failed=1; finish; }
done
[ $# -gt 0 ] || { echo "FAIL no test named"; failed=1; finish; }

# BUILD
# The bench's data files are read from the project's root, where the runs start.
start=$SECONDS
python3 "$root/tests/scan/cell_models.py" "$kit" "$build/cells" > "$build/cells.log" 2>&1 \
  || { echo "FAIL cell models from $kit, see $build/cells.log"; failed=1; finish; }
timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module empoli_pcs_tb --Mdir "$build/obj" -o bench_sim --build-jobs 8 --output-split 20000 \
  --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
  "$build/cells/cells.v" "$root/rtl/models/fakeregfile_128x64.sv" "$lane_netlist" "$top_netlist" "$bench" \
  > "$build/build.log" 2>&1 || { echo "FAIL Verilator build (exit $?), see $build/build.log"; failed=1; finish; }
echo "build: $((SECONDS - start)) s"

# RUNS
cd "$root"
for test in "$@"; do
  log=$build/$test.log
  timeout 600 "$build/obj/bench_sim" +test=$test +period_ns=1.2412 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^%Error\|^%Warning\|^Aborting' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test (exit $status) $(grep -m1 'BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
done
finish
