#!/usr/bin/env bash
set -euo pipefail

# Writes the content hash of the named files to STAMP, and touches STAMP only when the hash
# differs, so that make redoes a stage when its inputs change and not when their dates do.
stamp=${1:?usage: stamp.sh STAMP FILE...}
shift
mkdir -p "$(dirname "$stamp")"
digest=$(sha256sum -- "$@" | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
