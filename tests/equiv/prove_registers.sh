#!/usr/bin/env bash
set -uo pipefail
[ $# -eq 4 ] || { echo "usage: prove_registers.sh GOLD.v GATE.v POINTS.txt BUILD_DIR" >&2; exit 2; }
here=$(dirname "$0")
mkdir -p "$4"

# The whole proof has one hour; a run cut short fails.
start=$SECONDS
timeout --kill-after=60 3600 python3 "$here/prove_registers.py" "$@"
status=$?
[ $status -eq 124 ] || [ $status -eq 137 ] && echo "prove_registers: FAIL timed out after $((SECONDS - start)) s"
echo "prove_registers: $((SECONDS - start)) s"
exit $status
