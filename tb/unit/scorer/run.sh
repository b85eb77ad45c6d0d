#!/usr/bin/env bash
# usage: [LANES=n] [SCORER_RTL=dir] tb/unit/scorer/run.sh [seed], from the repository root
set -euo pipefail

seed=${1:-1}
src=${SCORER_RTL:-rtl/score}
out=build/scorer/tb${LANES:-}${SCORER_RTL:+_$(basename "$src")}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scorer_tb ${LANES:+-GLANES=$LANES} --Mdir "$out" -o scorer_tb \
  rtl/common/tenorite_pkg.sv \
  "$src/score_ram.sv" "$src/binning.sv" "$src/node_lane.sv" \
  "$src/leaf_adder.sv" "$src/scorer.sv" \
  tb/prims/ecp5_bram_sim.sv tb/unit/scorer/scorer_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# the reference model image fills every lane, up to 560 trees
image=()
if [ -z "${LANES:-}" ] || [ "$LANES" -le 35 ]; then
  python3 tests/cases/scorer/make_vectors.py "$out/model" --seed "$seed" ${LANES:+--trees $((16 * LANES))}
  image=(+image="$out/model")
fi

"$out/scorer_tb" +seed="$seed" "${image[@]}" | tee "$out/run.log"
grep -q "^[1-9][0-9]* passed, 0 failed$" "$out/run.log"
