#!/usr/bin/env bash
# place and route one seed of the whole design
set -euo pipefail

seed=$1
out=build/pnr/seed$seed
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/tenorite.json \
  --lpf constraints/tenorite.lpf \
  --placer static --seed "$seed" \
  --report "$out/report.json" \
  --placed-svg "$out/placed.svg" \
  --textcfg "$out/tenorite.config" \
  --log "$out/nextpnr.log" -q
