#!/usr/bin/env bash
set -uo pipefail
root=$1
build=$2
shift 2
mkdir -p "$build"
fail() {
  echo "FAIL $*"
  echo "0 passed, 1 failed"
  exit 1
}

# ELABORATION
# Icarus 13 reads neither the packed-array constant of pcs_gf_pkg nor the indexed selects in the loops
# of pcs_rs_correct, so Yosys elaborates the RTL first, keeping the hierarchy. Each if and case becomes
# a multiplexer, which passes an unknown select on as X wherever its inputs differ.
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root") \
  || fail "design.json: no file list in $root"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1] + "/design.json"))["top"])' "$root")
start=$(date +%s)
timeout 120 yosys -q -l "$build/elaborate.log" -p "read_slang --keep-hierarchy $files $root/rtl/models/*.sv --top $top; \
  hierarchy -top $top; proc; bwmuxmap; write_verilog -noattr $build/${top}_elaborated.v" > /dev/null 2>&1 \
  || fail "yosys elaboration (exit $?), see $build/elaborate.log"

# SIMULATION
timeout 120 iverilog -g2012 -o "$build/xprop.vvp" -s empoli_pcs_xprop_tb "$build/${top}_elaborated.v" \
  "$(dirname "$0")/empoli_pcs_xprop_tb.sv" > "$build/compile.log" 2>&1 \
  || fail "iverilog (exit $?), see $build/compile.log"
# One run for each release order of the power-up reset; further arguments go to every run as plusargs
passed=0
failed=0
for order in both fabric_first lane_first; do
  log=$build/$order.log
  timeout 100 vvp -n "$build/xprop.vvp" "+$order" "$@" > "$log" 2>&1
  status=$?

  # Anything else the simulator printed (an assertion, an error) is a failure of its own
  echo "release order $order: $(grep -m1 '^- ' "$log" | sed 's/^- //')"
  grep -E '^(pass|FAIL) ' "$log" | sed "s/^\(pass\|FAIL\) /\1 $order /"
  passed=$((passed + $(grep -c '^pass ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  other=$(grep -vE '^(pass|FAIL) |^- |^[0-9]+ passed, [0-9]+ failed$|: \$finish called at ' "$log" | head -3)
  if [ $status -ne 0 ]; then
    echo "FAIL $order vvp exit $status$([ $status -eq 124 ] && echo ', time-out after 100 s')"
    failed=$((failed + 1))
  elif ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "FAIL $order the bench ended without its summary"
    failed=$((failed + 1))
  fi
  if [ -n "$other" ]; then
    echo "FAIL $order simulator messages: $other"
    failed=$((failed + 1))
  fi
done
seconds=$(($(date +%s) - start))
echo "elaboration and runs: $seconds s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
