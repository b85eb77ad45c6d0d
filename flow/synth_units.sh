#!/usr/bin/env bash
# the whole design kept in its hierarchy, for resources by unit
set -euo pipefail

primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p build/synth_units

yosys -q -l build/synth_units/yosys.log -p "
read_slang -v $primitives -v flow/io_cells.v -v flow/ram_cells.v --blackboxed-module BB --blackboxed-module DP16KD --keep-hierarchy -f rtl/files.f --top tenorite_top
hierarchy -check -top tenorite_top
synth_ecp5 -nowidelut -noflatten -top tenorite_top -json build/synth_units/tenorite_units.json
"
