#!/usr/bin/env bash
# Release run: both levels from RTL to GDS, the top's ECO and its check, the full sign-off run of
# each level with --record, then with --release, the project's own checks and the hand-off views,
# from this checkout. Start it from a clean checkout with an empty build/. Each step's wall time
# and status go to build/release/steps.txt, its output to build/release/STEP.log.
# signoff refuses --release and --record in one run, since a release run compares its figures with
# the record: each level's release run follows its record run, in a folder of its own. The lane's
# two runs go on beside the top's flow, which reads only the lane's views, and the top's release
# run beside the own checks, which read the top's record run. A failed flow step ends the run,
# since every later step reads its result; a failed check or sign-off run does not, and the run
# then ends with status 1. The top's synthesis and placement go on beside the lane's later stages.
set -u
cd "$(dirname "$0")/.."
run=${RELEASE_RUN:-release-1}
out=build/release
mkdir -p "$out"
rm -f "$out/top_place.ok"
steps=$out/steps.txt
commit=$(git describe --always --dirty)
{
  echo "release run $run on commit $commit"
  echo "host $(hostname), $(nproc) cores, started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
  echo "build/ at start: $(find build -mindepth 1 -maxdepth 1 ! -name release | wc -l) entries besides release/"
} > "$steps"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS status
  if "$@" > "$out/$name.log" 2>&1; then
    status=PASS
  else
    status="FAIL ($?)"
    failed=1
  fi
  printf '%-24s %6d s  %s  (ended %s UTC)\n' "$name" $((SECONDS - start)) "$status" \
    "$(date -u '+%H:%M:%S')" >> "$steps"
  [ "$status" = PASS ]
}

flow() {
  step "$@" || { echo "flow step $1 failed: the release run ends here" >> "$steps"; exit 1; }
}

M="make --no-print-directory"

flow platform $M platform
for stage in synth place; do
  flow "pcs_lane-$stage" $M "pcs_lane-$stage"
done
# The top's synthesis and placement read only the placed lane, so they go on beside the lane's
# clock tree and routing. Their status file tells the foreground whether they passed.
{
  step empoli_pcs-synth $M empoli_pcs-synth && step empoli_pcs-place $M empoli_pcs-place \
    && touch "$out/top_place.ok"
} &
top_place=$!
for stage in cts grt route final views; do
  flow "pcs_lane-$stage" $M "pcs_lane-$stage"
done
wait $top_place
[ -e "$out/top_place.ok" ] || { echo "flow step empoli_pcs-place failed: the release run ends here" >> "$steps"; exit 1; }
{
  step pcs_lane-signoff $M pcs_lane-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4
  step pcs_lane-release signoff run signoff/pcs_lane.toml -j 4 --release --out build/signoff/pcs_lane_release
} &
lane_signoff=$!
for stage in cts grt route final eco; do
  flow "empoli_pcs-$stage" $M "empoli_pcs-$stage"
done
step empoli_pcs-signoff $M empoli_pcs-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
step empoli_pcs-release signoff run signoff/empoli_pcs.toml -j 8 --release --out build/signoff/empoli_pcs_release &
top_release=$!
step own-checks $M own-checks
wait $lane_signoff $top_release
# The steps in the background wrote their lines themselves: their status decides here too.
for name in pcs_lane-signoff pcs_lane-release empoli_pcs-release; do
  grep -q "^$name .* PASS" "$steps" || failed=1
done
# The sign-off runs' rows leave the checkout for build/release, so that the hand-off's manifest
# names the release commit as it stands; they are committed with the run's record.
git diff --no-color -U0 runs/signoff.csv | grep '^+[^+]' | cut -c2- > "$out/signoff_rows.csv" || true
git checkout -- runs/signoff.csv
step handoff $M handoff LANE_RUN="$run" TOP_RUN="$run"

echo "ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC, $( [ $failed = 0 ] && echo 'every step passed' || echo 'a step failed')" >> "$steps"
cat "$steps"
exit $failed
