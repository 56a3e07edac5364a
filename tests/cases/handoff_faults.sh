#!/usr/bin/env bash
# Faults that scripts/handoff.py check must report, each in a copy of one level's hand-off folder:
#   tests/cases/handoff_faults.sh build/handoff/empoli_pcs empoli_pcs M9 build/handoff_faults clk_lane clk_fabric
set -uo pipefail
folder=$(realpath "${1:?hand-off folder of one level}")
level=${2:?level}
supply=${3:?supply layer}
work=${4:?work folder}
shift 4
clocks=("$@")
[ ${#clocks[@]} -gt 0 ] || { echo "name the level's clock ports"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
passed=0
failed=0

# The copy links every file that the fault leaves alone.
copy_folder() {
  copy=$work/$1
  rm -rf "$copy"
  mkdir -p "$copy"
  for file in "$folder"/*; do
    ln -s "$file" "$copy/$(basename "$file")"
  done
}

plant() {
  local file=$copy/$1
  shift
  local original
  original=$(readlink "$file")
  rm "$file"
  "$@" < "$original" > "$file"
}

run_check() {
  python3 "$root/scripts/handoff.py" check "$copy" --level "$level" --supply-layer "$supply" \
    $(printf -- '--clock %s ' "${clocks[@]}") > "$copy.log" 2>&1
}

expect_fail() {
  local name=$1 pattern=$2
  if run_check; then
    echo "MISS $name: the check passed"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$copy.log"; then
    echo "caught $name: $(grep -m1 -- "$pattern" "$copy.log")"
    passed=$((passed + 1))
  else
    echo "MISS $name: failed without '$pattern': $(head -1 "$copy.log")"
    failed=$((failed + 1))
  fi
}

# UNTOUCHED COPY
copy_folder clean
if run_check; then
  echo "clean copy passes"
  passed=$((passed + 1))
else
  echo "MISS clean copy fails: $(head -1 "$copy.log")"
  failed=$((failed + 1))
fi

# ABSTRACT
copy_folder supply_layer
plant $level.lef awk '/^  PIN VDD/ { inside = 1 } inside && /LAYER/ && !done { sub(/LAYER [A-Za-z0-9]+/, "LAYER M1"); done = 1 } { print }'
expect_fail "supply pin moved to M1" "supply pin VDD on"

copy_folder pin_inside
plant $level.lef awk '/^  PIN / && !/VDD|VSS/ && !seen { seen = 1; inside = 1 } inside && /^ *RECT / { print "        RECT  10 10 10.1 10.1 ;"; inside = 0; next } { print }'
expect_fail "signal pin inside the outline" "does not reach the outline's edge"

copy_folder no_obstruction
plant $level.lef awk '/^    LAYER M2 ;/ && obs { skip = 2 } /^  OBS/ { obs = 1 } skip > 0 { skip--; next } { print }'
expect_fail "obstruction on M2 removed" "no obstruction on M2"

# LIBERTY
copy_folder no_note
plant ${level}_slow.lib sed 's/^  comment : ".*";/  comment : "";/'
expect_fail "register file note removed" "estimate"

copy_folder no_insertion_delay
plant ${level}_typical.lib sed 's/max_clock_tree_path/combinational/'
expect_fail "clock tree path arc removed" "lacks its insertion delay"

copy_folder slow_as_fast
rm "$copy/${level}_fast.lib"
sed "s/^library (${level}_slow)/library (${level}_fast)/" "$folder/${level}_slow.lib" > "$copy/${level}_fast.lib"
expect_fail "fast view written with slow delays" "does not fall from slow to fast"

# CONSTRAINTS AND NETLISTS
copy_folder helper_left
plant $level.func.sdc sed '1i source /opt/signoff/sdc.tcl'
expect_fail "sign-off procedures still sourced" "needs the sign-off installation"

copy_folder no_taps
plant ${level}_physical.v sed 's/^\( *\)TAPCELL/\1XTAPCELL/'
expect_fail "physical netlist without taps" "lacks taps or fill"

copy_folder slvt
plant vt_census.txt sed '0,/^SLVT .*/s//SLVT               1    0.00%/'
expect_fail "census with an SLVT cell" "0 SLVT"

copy_folder missing_sdc
rm "$copy/$level.shift.sdc"
expect_fail "shift constraints missing" "missing or empty"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
