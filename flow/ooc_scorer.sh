#!/usr/bin/env bash
# usage: flow/ooc_scorer.sh [lanes] [seed ...], from the repository root
set -euo pipefail

lanes=${1:-32}
shift || true
seeds=${*:-1 2 3}
out=build/scorer/ooc$lanes
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
read_slang -v flow/ram_cells.v --blackboxed-module DP16KD -G LANES=$lanes rtl/common/tenorite_pkg.sv rtl/score/score_ram.sv rtl/score/binning.sv rtl/score/node_lane.sv rtl/score/leaf_adder.sv rtl/score/scorer.sv --top scorer
synth_ecp5 -nowidelut -top scorer -json $out/scorer.json
tee -q -o $out/utilization.txt stat
"

# RAMs must map to DP16KD, and LUT RAM only for the bin code sets
grep "mapping memory" "$out/yosys.log" | grep -v -e "via \$__DP16KD_" -e "set_ram via \$__TRELLIS_DPR16X4_" && exit 1

pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 125 --placer static \
    --json "$out/scorer.json" --seed "$seed" --report "$out/seed$seed.json" \
    --log "$out/seed$seed.log" -q &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
grep -H "Max frequency for clock" "$out"/seed*.log
exit $status
