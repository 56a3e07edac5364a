#!/usr/bin/env bash
# Cuts a layout picture to at most 1000 pixels wide and 16 colours, so that runs/ keeps small files.
set -euo pipefail
for picture in "$@"; do
  convert "$picture" -resize '1000x>' -colors 16 "$picture.small.png"
  mv "$picture.small.png" "$picture"
done
