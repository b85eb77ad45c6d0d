#!/usr/bin/env bash
# out-of-context synthesis, then placement and routing of book, scheduler and
# order builder, one nextpnr per seed side by side
set -euo pipefail
root=$(cd "$(dirname "$0")/../../../.." && pwd)
out=$root/build/book/ooc
seeds=${*:-1}
mkdir -p "$out"

sources="$root/rtl/common/tenorite_pkg.sv $root/rtl/book/book_tdp_ram.sv $root/rtl/book/book_sdp_ram.sv"
sources="$sources $root/rtl/book/book.sv $root/rtl/book/scheduler.sv $root/rtl/book/order_builder.sv"
sources="$sources $root/tb/unit/book/ooc/book_ooc.sv"
yosys -q -l "$out/synth.log" \
  -p "read_slang $sources --top book_ooc" \
  -p "synth_ecp5 -nowidelut -top book_ooc -json $out/book_ooc.json" \
  -p "tee -o $out/utilization.txt stat"

status=0
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 125 --seed "$seed" \
    --json "$out/book_ooc.json" --log "$out/pnr_seed$seed.log" \
    --report "$out/report_seed$seed.json" -q &
done
for job in $(jobs -p); do
  wait "$job" || status=1
done

# nextpnr exits non-zero when 125 MHz is missed, so report each seed's figure
for seed in $seeds; do
  grep "Max frequency" "$out/pnr_seed$seed.log" | tail -1 | sed "s/^/seed $seed: /"
done
exit $status
