#!/bin/sh
# Runs every unit bench one after the other and ends on 'N passed, M failed'.
cd "$(dirname "$0")/../.."
passed=0
failed=0
for bench in counter_reset power_up deskew_relock top_units rx_chain tx_chain run_rs_decoder; do
  log=build/unit_$bench.log
  mkdir -p build
  start=$(date +%s)
  if sh tests/unit/$bench.sh > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $bench $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "FAIL $bench $(( $(date +%s) - start )) s (see $log)"
    tail -n 5 "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
