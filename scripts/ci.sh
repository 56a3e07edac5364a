#!/usr/bin/env bash
# Runs the CI steps side by side, each with its own log and cores, and prints one line a step.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$out/$name.result"
  else
    echo "FAIL $((SECONDS - start))" >"$out/$name.result"
  fi
}

# One signoff run, run a second time only when the first could not start a bench script because
# the file was still open for writing in a sibling process (ETXTBSY), which the mutant runs met once
# in a clean-clone run. Any other failure stands.
function_run() {
  local out=$1
  shift
  if signoff run "$@" --out "$out"; then
    return 0
  fi
  grep -rq "Text file busy" "$out" 2>/dev/null || return 1
  echo "ci: a bench script was busy at its start; the run is repeated once"
  signoff run "$@" --out "$out"
}

# FUNCTION
step model python3 model/selftest.py &
step xprop make --no-print-directory check-xprop &
step unit tests/unit/run_all.sh &
step function_pcs_lane function_run "$out/signoff_pcs_lane" signoff/pcs_lane.toml \
  --only lock,design,bench,coverage,mutants -j 4 &
step function_empoli_pcs function_run "$out/signoff_empoli_pcs" signoff/empoli_pcs.toml \
  --only lock,design,bench,coverage,mutants -j 4 &

# FUNCTIONAL ECO
# The release's change is a patch on a copy of the sources: the patched model's self-test, the new
# bench runs on the patched RTL, and both ECO configurations with the locked bench.
eco_function() {
  make --no-print-directory eco-source || return 1
  (cd build/eco/source && python3 model/selftest.py) || return 1
  make --no-print-directory eco-bench || return 1
  function_run "$out/signoff_pcs_lane_eco" signoff/pcs_lane_eco.toml --only lock,design,bench -j 4 || return 1
  function_run "$out/signoff_empoli_pcs_eco" signoff/empoli_pcs_eco.toml --only lock,design,bench -j 4
}
step function_eco eco_function &

# FLOW
# The lane through global placement with its checks, the top placed on the lane's views, the
# floorplan and scan checks, the Vt census, sign-off's early run at both levels, and a shift
# through every scan chain of the placed netlists.
step flow make --no-print-directory ci-flow &

wait

passed=0
failed=0
for result in "$out"/*.result; do
  name=$(basename "$result" .result)
  read -r verdict seconds <"$result"
  printf '%-22s %s %5d s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
done
if [ $((passed + failed)) -ne 7 ]; then
  echo "a CI step left no result" >&2
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
