#!/usr/bin/env bash
# usage: tb/unit/sdram/run.sh [ring_log2] [board_delay_ns] [seed], from the repository root
set -euo pipefail

ring_log2=${1:-10}
board_delay=${2:-3.5}
seed=${3:-1}
out=build/sdram/tb_ring${ring_log2}_delay${board_delay}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sdram -GRING_LOG2="$ring_log2" -GBOARD_DELAY="$board_delay" \
  --Mdir "$out" -o tb_sdram -f tb/unit/sdram/sdram.f > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

"$out/tb_sdram" +verilator+seed+"$seed" | tee "$out/run_seed$seed.log"
grep -q "^PASS$" "$out/run_seed$seed.log"
