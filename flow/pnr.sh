#!/usr/bin/env bash
# place and route one seed of the whole design
set -euo pipefail

seed=$1
out=${PNR_OUT:-build/pnr}/seed$seed
mkdir -p "$out"

# a trial run records timing without requiring it to close
allow_fail=()
if [ "${TIMING_ALLOW_FAIL:-0}" = 1 ]; then
  allow_fail=(--timing-allow-fail)
fi

# router2 did not converge on this design, router1 did. flow/floorplan.py fixes the sites
# of the feed fifos, the journal ring and the feature engine's tables and multipliers.
# the hook and the sdf file feed the crossing, hold and interface checks
ROUTED_DUMP="$out/routed.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/tenorite.json \
  --lpf constraints/tenorite.lpf \
  --pre-place flow/floorplan.py \
  --placer static --router router1 --seed "$seed" "${allow_fail[@]}" \
  --report "$out/report.json" --detailed-timing-report \
  --placed-svg "$out/placed.svg" \
  --textcfg "$out/tenorite.config" \
  --post-route flow/dump_routed.py --sdf "$out/tenorite.sdf" \
  --log "$out/nextpnr.log" -q
