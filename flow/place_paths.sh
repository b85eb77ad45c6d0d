#!/usr/bin/env bash
# place one seed of the whole design and rank the slowest paths of every clock
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
netlist=${NETLIST:-build/synth/tenorite.json}
out=build/place/seed$seed
mkdir -p $out

# the hook writes the placed nets and ends the run before routing
PLACED_EXIT=1 PLACED_DUMP=$out/placed_nets.json \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json $netlist --lpf constraints/tenorite.lpf \
  --placer static --seed $seed --timing-allow-fail \
  --pre-route flow/dump_placed.py \
  --log $out/nextpnr.log -q || true
if [ ! -s $out/placed_nets.json ]; then
  echo "place_paths: FAIL, no placed netlist (see $out/nextpnr.log)"
  exit 1
fi
grep "Max frequency for clock" $out/nextpnr.log | tail -n 8 | tee $out/estimate.txt

python3 tools/placed_paths.py $out/placed_nets.json --clock '$glbnet$clk_core' --period 10.667 > $out/core.txt
python3 tools/placed_paths.py $out/placed_nets.json --clock '$glbnet$clk_tx' --period 8 > $out/tx.txt
python3 tools/placed_paths.py $out/placed_nets.json --clock '$glbnet$clk_sdram' --period 10 > $out/sdram.txt
for port in a b c; do
  python3 tools/placed_paths.py $out/placed_nets.json \
    --clock "\$glbnet\$rgmii_${port}_rxc\$TRELLIS_IO_IN" --period 8 > $out/rx_$port.txt
done
head -n 1 -q $out/core.txt $out/tx.txt $out/sdram.txt $out/rx_?.txt
