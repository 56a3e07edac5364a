#!/usr/bin/env bash
# Release run of release 1.3: release 1.2's databases rebuilt from this checkout by the frozen
# scripts, their netlists compared with the released ones, the functional ECO at both levels,
# each ECO configuration's sign-off run with --record and then with --release, the own checks of
# the edited design and the hand-off. Start it from a clean checkout with an empty build/. Each
# step's wall time and status go to build/release/steps.txt, its output to build/release/STEP.log.
# signoff refuses --release and --record in one run, since a release run compares its figures with
# the record: each level's release run follows its record run, in a folder of its own. The lane's
# ECO and its two runs go on beside the top's flow, which reads only the release's lane views, and
# the top's release run beside the own checks, which read the top's record run. A failed flow step
# ends the run, since every later step reads its result; a failed check or sign-off run does not,
# and the run then ends with status 1. The top's synthesis and placement go on beside the lane's
# later stages.
set -u
cd "$(dirname "$0")/.."
run=${RELEASE_RUN:-release-1}
out=build/release
mkdir -p "$out"
rm -f "$out/top_place.ok" "$out/lane_eco.ok"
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
# The lane's ECO reads only the lane's release database, so it and its sign-off runs go on beside the
# top's flow.
{
  step eco-source $M eco-source && step pcs_lane-eco-synth $M pcs_lane-eco-synth \
    && step pcs_lane-eco $M pcs_lane-eco && step pcs_lane-eco-views $M pcs_lane-eco-views \
    && touch "$out/lane_eco.ok" \
    && step pcs_lane-eco-signoff $M pcs_lane-eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 \
    && step pcs_lane-eco-release signoff run signoff/pcs_lane_eco.toml -j 4 --release \
      --out build/signoff/pcs_lane_eco_release
} &
lane_eco=$!
for stage in cts grt route final eco; do
  flow "empoli_pcs-$stage" $M "empoli_pcs-$stage"
done

# Release 1.2's netlists of both levels, rebuilt by the frozen scripts, against the released ones
step frozen-netlists bash -c 'grep -v "^#" runs/release_1_2_netlists.sha256 | sha256sum -c -'

while [ ! -e "$out/lane_eco.ok" ] && kill -0 $lane_eco 2> /dev/null; do
  sleep 30
done
[ -e "$out/lane_eco.ok" ] || { echo "flow step pcs_lane-eco failed: the release run ends here" >> "$steps"; exit 1; }
flow empoli_pcs-lane-eco $M empoli_pcs-lane-eco
step empoli_pcs-eco-signoff $M empoli_pcs-eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
step empoli_pcs-eco-release signoff run signoff/empoli_pcs_eco.toml -j 8 --release \
  --out build/signoff/empoli_pcs_eco_release &
top_release=$!
wait $lane_eco
step own-checks-eco $M own-checks-eco
wait $top_release
# The steps in the background wrote their lines themselves: their status decides here too.
for name in eco-source pcs_lane-eco-synth pcs_lane-eco pcs_lane-eco-views pcs_lane-eco-signoff \
  pcs_lane-eco-release empoli_pcs-eco-release; do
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
