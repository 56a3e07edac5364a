#!/usr/bin/env bash
set -euo pipefail

# Runs one flow stage and records the hash of its inputs. Several make runs may share a level's
# build folder, so the stages of a level run one at a time, and a stage that another run has
# finished for the same inputs meanwhile is not run again. The commit that the stage ran on is kept
# beside its record for the hand-off's manifest.
record=${1:?usage: stage.sh RECORD INPUTS_HASH COMMAND...}
inputs=$2
shift 2

exec 9> "$(dirname "$record")/stage.lock"
flock 9
if [ -f "$record" ] && cmp -s "$record" "$inputs"; then
  echo "stage: $(basename "$record" .done) is up to date"
  exit 0
fi
rm -f "$record"
commit=$(git describe --always --dirty 2> /dev/null || echo unknown)
"$@"
cp "$inputs" "$record"
echo "$commit" > "${record%.done}.commit"
