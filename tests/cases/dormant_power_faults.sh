#!/usr/bin/env bash
# Bad inputs for the dormant power check, made from the --build folder of a finished run of it.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
power=$here/../power
[ $# -ge 3 ] && [ "$3" = "--" ] || { echo "usage: $0 RUN OUT -- CHECK_ARGUMENTS_WITHOUT_BUILD"; exit 2; }
run=$(realpath -m "$1")
out=$(realpath -m "$2")
shift 3
arguments=("$@")
passed=0
failed=0

expect() {
  local name=$1 pattern=$2 log=$out/$1.log
  if grep -q -- "$pattern" "$log"; then
    echo "case $name: $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "case $name: MISSED, expected '$pattern', last line: $(tail -1 "$log")"
    failed=$((failed + 1))
  fi
}

for file in workload.log dormant.log workload.vcd dormant.vcd netlists.sha256 SS/dormant/power.json \
  TT/dormant/power.json; do
  [ -s "$run/$file" ] || { echo "FAIL no finished check in $run ($file)"; exit 1; }
done
platform=
for index in "${!arguments[@]}"; do
  [ "${arguments[$index]}" = "--platform" ] && platform=${arguments[$((index + 1))]}
done
[ -d "$platform/lib/NLDM" ] || { echo "FAIL no --platform among the arguments"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# SLOW CORNER LIBRARY MISSING
# A link copy of the platform without the LVT sequential cells at SS.
mkdir -p "$out/platform/lib/NLDM"
for file in "$platform"/lib/NLDM/*; do
  case $(basename "$file") in
    asap7sc7p5t_SEQ_LVT_SS_*) ;;
    *) ln -s "$file" "$out/platform/lib/NLDM/" ;;
  esac
done
"$power/run_dormant_power.sh" "${arguments[@]}" --platform "$out/platform" --activity "$run" \
  --build "$out/no_ss_library" > "$out/no_ss_library.log" 2>&1
expect no_ss_library "^FAIL expected one SEQ LVT SS library"

# ACTIVITY MISSING
mkdir -p "$out/activity_partial"
for file in workload.log dormant.log workload.vcd netlists.sha256; do
  ln -s "$run/$file" "$out/activity_partial/$file"
done
"$power/run_dormant_power.sh" "${arguments[@]}" --activity "$out/activity_partial" \
  --build "$out/no_dormant_activity" > "$out/no_dormant_activity.log" 2>&1
expect no_dormant_activity "^FAIL missing activity .*dormant.vcd"

# ACTIVITY OF OTHER NETLISTS
mkdir -p "$out/activity_other"
for file in workload.log dormant.log workload.vcd dormant.vcd; do
  ln -s "$run/$file" "$out/activity_other/$file"
done
echo "0000000000000000000000000000000000000000000000000000000000000000  -" > "$out/activity_other/netlists.sha256"
"$power/run_dormant_power.sh" "${arguments[@]}" --activity "$out/activity_other" \
  --build "$out/other_netlists" > "$out/other_netlists.log" 2>&1
expect other_netlists "^FAIL activity in .* comes from other netlists"

# REPORTS
# Copies of the finished reports, each with one part taken out, read by the ratio script alone.
copy_results() {
  local target=$out/$1
  for corner in SS TT; do
    for test in workload dormant; do
      mkdir -p "$target/$corner/$test"
      for file in "$run/$corner/$test"/*; do
        ln -s "$file" "$target/$corner/$test/"
      done
    done
  done
}
ratio() {
  python3 "$power/power_ratio.py" --corner SS "$out/$1/SS" --corner TT "$out/$1/TT" --limit-pct 12 \
    --min-annotated-pct 99 > "$out/$1.log" 2>&1
}

copy_results unchanged
ratio unchanged
expect unchanged "^PASS dormant standard-cell power .* at SS"

copy_results no_clock_group
rm "$out/no_clock_group/SS/dormant/power.json"
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["Clock"]; json.dump(report, open(sys.argv[2], "w"))' \
  "$run/SS/dormant/power.json" "$out/no_clock_group/SS/dormant/power.json"
ratio no_clock_group
expect no_clock_group "^FAIL unparsed power report: .*SS/dormant/power.json: no Clock group"

copy_results no_domain_gates
rm "$out/no_domain_gates/SS/dormant/clock_cells.tsv"
grep -v $'\tdomain_gate\t' "$run/SS/dormant/clock_cells.tsv" > "$out/no_domain_gates/SS/dormant/clock_cells.tsv"
ratio no_domain_gates
expect no_domain_gates "^FAIL unparsed power report: .*no clk_lane domain_gate cells"

copy_results no_lane3_level
rm "$out/no_lane3_level/TT/workload/levels.tsv"
grep -v "^u_lane3"$'\t' "$run/TT/workload/levels.tsv" > "$out/no_lane3_level/TT/workload/levels.tsv"
ratio no_lane3_level
expect no_lane3_level "^FAIL unparsed power report: .*TT/workload/levels.tsv: lanes"

copy_results no_slow_corner
rm -r "$out/no_slow_corner/SS"
ratio no_slow_corner
expect no_slow_corner "^FAIL unparsed power report: .*SS/workload/power.json"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
