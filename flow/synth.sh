#!/usr/bin/env bash
# synthesis of the whole design for the LFE5U-85F
set -euo pipefail

primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p build/synth

yosys -q -l build/synth/yosys.log -p "
read_slang -v $primitives -v flow/io_cells.v -v flow/ram_cells.v --blackboxed-module BB --blackboxed-module DP16KD -f rtl/files.f --top tenorite_top
hierarchy -check -top tenorite_top
synth_ecp5 -nowidelut -top tenorite_top -json build/synth/tenorite.json
"

# block ram inputs that only their route would keep past the skew bound get buffer luts
${PYTHON:-python3} flow/ram_hold.py build/synth/tenorite.json | tee build/synth/ram_hold.txt

yosys -q -p "read_json build/synth/tenorite.json; tee -q -o build/synth/utilization.txt stat"
