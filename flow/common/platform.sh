#!/usr/bin/env bash
set -euo pipefail

kit=$FLOW_HOME/platforms/asap7
target=${1:?usage: platform.sh OUTPUT_DIR}
macro=fakeregfile_128x64
staging=$target.partial

# COPY OF THE KIT WITHOUT SLVT AND SRAM VT
# The kit's macro view is replaced below by per-corner copies, so it is not copied.
rm -rf "$staging"
mkdir -p "$staging"
rsync -a \
  --exclude '*_SLVT_*' --exclude '*_SL_*' --exclude 'cells_*_SL.v' \
  --exclude '*_SRAM_*' --exclude "lib/NLDM/$macro.lib" \
  "$kit/" "$staging/"

leftover=$(find "$staging" -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' -o -name '*_SRAM_*')
if [ -n "$leftover" ]; then
  echo "platform: SLVT or SRAM Vt files left in the copy:" >&2
  echo "$leftover" >&2
  exit 1
fi
for vt in R L; do
  for corner in SS TT FF; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      if ! compgen -G "$staging/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*" > /dev/null; then
        echo "platform: no ${group} ${vt}VT $corner library in the copy" >&2
        exit 1
      fi
    done
  done
done

# CLOCK GATE VIEWS
# With the test enable held at 1 (shift mode), OpenSTA takes the clock gates' conditional fall
# arc CLK to GCLK as the only one in force and passes no rising edge, so every register behind
# a gate is left unclocked. The copies drop that arc's condition, as sign-off does in its own copy.
for lib in "$staging"/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do
  count=$(perl -0ne 'print scalar(() = /combinational_fall;\s*when : "\(ENA\) \+ \(!ENA \* SE\)";/g)' "$lib")
  if [ "$count" -eq 0 ]; then
    echo "platform: no conditional clock gate arc in $lib" >&2
    exit 1
  fi
  perl -0pi -e 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*/$1/g' "$lib"
done

# MACRO ABSTRACT
# The floorplan places the register file upright or mirrored about Y with its pins facing
# the logic, so the abstract must allow MY and keep every signal pin on the left edge on M4.
lef=$staging/lef/$macro.lef
awk '
  $1 == "SYMMETRY" { symmetry = $0; for (i = 2; i <= NF; i++) if ($i == "Y") mirror_y = 1 }
  $1 == "PIN" { pin = $2; signal = 1 }
  $1 == "USE" && ($2 == "POWER" || $2 == "GROUND") { signal = 0 }
  $1 == "LAYER" && pin != "" { layer = $2 }
  $1 == "RECT" && pin != "" && signal {
    if (layer != "M4" || $2 + 0 != 0) { bad = bad " " pin "(" layer "," $2 ")" }
    count[pin] = 1
  }
  $1 == "END" && $2 == pin { pin = "" }
  $1 == "OBS" { pin = "" }
  END {
    pins = length(count)
    if (!mirror_y) { print "platform: '"$macro"' cannot be mirrored about Y: " symmetry > "/dev/stderr"; exit 1 }
    if (bad != "") { print "platform: '"$macro"' pins off the left edge or off M4:" bad > "/dev/stderr"; exit 1 }
    if (pins != 210) { print "platform: '"$macro"' has " pins " signal pins, expected 210" > "/dev/stderr"; exit 1 }
    print "platform: '"$macro"' " symmetry " " pins " signal pins on the left edge, M4"
  }
' "$lef"

# MACRO TIMING VIEWS
# The kit has one typical view. Each corner gets a copy under its own library name, without
# the placeholder clock-pin energy (1.345 pJ an edge on rclk and wclk), so that power counts
# the specification's 1.5 mW per macro alone. The SDC derates these copies by 10%.
for corner in SS TT FF; do
  out=$staging/lib/NLDM/${macro}_$corner.lib
  awk -v corner="$corner" -v macro="$macro" '
    {
      if (!clock_pin && $0 ~ /^[ \t]*pin\((rclk|wclk)\)/) { clock_pin = 1; pin_depth = 0 }
      if (clock_pin && !skipping && $0 ~ /internal_power\(\)/) { skipping = 1; skip_depth = 0; dropped++ }
      opens = gsub(/\{/, "{")
      closes = gsub(/\}/, "}")
      if (clock_pin) { pin_depth += opens - closes }
      if (skipping) { skip_depth += opens - closes; if (skip_depth <= 0) skipping = 0; next }
      if (clock_pin && pin_depth <= 0) clock_pin = 0
      sub("^library\\(" macro "\\)", "library(" macro "_" corner ")")
      print
    }
    END { if (dropped != 2) { print "platform: removed " dropped " clock-pin power groups, expected 2" > "/dev/stderr"; exit 1 } }
  ' "$kit/lib/NLDM/$macro.lib" > "$out"
  if grep -q '1\.345' "$out"; then
    echo "platform: clock-pin energy still in $out" >&2
    exit 1
  fi
done

rm -rf "$target"
mv "$staging" "$target"
echo "platform: $target ready"
