#!/usr/bin/env bash
# Release run: both levels from RTL to GDS, the top's ECO and its check, the release sign-off runs
# of both levels (recorded in runs/signoff.csv), the project's own checks and the hand-off views,
# from this checkout. Start it from a clean checkout with an empty build/. Each step's wall time
# and status go to build/release/steps.txt, its output to build/release/STEP.log. The lane's
# sign-off run goes on beside the top's flow, which reads only the lane's views. A failed flow
# step ends the run, since every later step reads its result; a failed check or sign-off run does
# not, and the run then ends with status 1.
set -u
cd "$(dirname "$0")/.."
run=${RELEASE_RUN:-release-1}
out=build/release
mkdir -p "$out"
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
SIGN="SIGNOFF_FLAGS=--release --record"

flow platform $M platform
for stage in synth place cts grt route final views; do
  flow "pcs_lane-$stage" $M "pcs_lane-$stage"
done
step pcs_lane-signoff $M pcs_lane-signoff "$SIGN" SIGNOFF_JOBS=4 &
lane_signoff=$!
for stage in synth place cts grt route final eco; do
  flow "empoli_pcs-$stage" $M "empoli_pcs-$stage"
done
step empoli_pcs-signoff $M empoli_pcs-signoff "$SIGN" SIGNOFF_JOBS=8
wait $lane_signoff || failed=1
# The lane's sign-off step wrote its line from the background: its status decides here too.
grep -q '^pcs_lane-signoff .* PASS' "$steps" || failed=1
# The sign-off runs' rows leave the checkout for build/release, so that the hand-off's manifest
# names the release commit as it stands; they are committed with the run's record.
git diff --no-color -U0 runs/signoff.csv | grep '^+[^+]' | cut -c2- > "$out/signoff_rows.csv" || true
git checkout -- runs/signoff.csv
step own-checks $M own-checks
step handoff $M handoff LANE_RUN="$run" TOP_RUN="$run"

echo "ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC, $( [ $failed = 0 ] && echo 'every step passed' || echo 'a step failed')" >> "$steps"
cat "$steps"
exit $failed
