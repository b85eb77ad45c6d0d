#!/usr/bin/env bash
# smoke scenario of the top-level testbench on the synthesized netlist
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$(realpath -m ${1:-build/synth/tenorite.json})
scenario=${SCENARIO:-burst_frames}
jobs=${JOBS:-15}
out=$PWD/build/release/${NETLIST_RUN:-netlist}
if [ ! -f "$netlist" ]; then
  echo "netlist-sim: FAIL, no netlist at $netlist"
  exit 1
fi
rm -rf $out
mkdir -p $out

# the netlist keeps no hierarchy, so the nets the testbench probes leave as extra ports.
# the pads go back to BB and GSR is dropped from the io registers, because verilator cannot
# take the tristate test in the TRELLIS_IO model and the behavioural models have no GSR.
yosys -q -l $out/convert.log -p "
read_json $netlist
rename tenorite_top tenorite_top_gates
cd tenorite_top_gates
rename -output clk_core probe_clk_core
rename -output rst_rx_a probe_rst_rx_a
rename -output rst_rx_b probe_rst_rx_b
rename -output rst_rx_c probe_rst_rx_c
rename -output rst_tx probe_rst_tx
rename -output rst_core probe_rst_core
rename -output rst_sdram probe_rst_sdram
rename -output rst_usb probe_rst_usb
rename -output core.score_valid probe_score_valid
rename -output core.score_ready probe_score_ready
rename -output core.score probe_score
rename -output core.score_meta probe_score_meta
rename -output core.score_top probe_score_top
setparam -unset GSR t:IDDRX1F t:ODDRX1F
select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d
chtype -set BB t:TRELLIS_IO
setparam -unset DIR t:BB
cd
write_json $out/gates.json
write_verilog -noattr $out/tenorite_gates.v
" || { echo "netlist-sim: FAIL, netlist conversion (see $out/convert.log)"; exit 1; }
python3 tools/netlist_shell.py --json $out/gates.json --out $out/tenorite_shell.sv

# the yosys cell models come in as a library, so the behavioural pll and io models of
# tb/prims/ecp5_prims.sv take precedence. the library leaves DP16KD as an empty black box,
# so tb/prims/ecp5_bram_sim.sv, which tb/Makefile always adds, supplies it. MULT18X18D is
# a black box too and comes from tb/prims/ecp5_mult_sim.sv.
library=$(yosys-config --datdir)/ecp5
cat > $out/netlist.f <<EOF
-DTB_SCORE_SCOPE=dut
-DTB_RESET_SCOPE=dut
-Wno-SPECIFYIGN
-I$library
-v $library/cells_sim.v
$PWD/tb/prims/ecp5_mult_sim.sv
$PWD/rtl/common/tenorite_pkg.sv
$out/tenorite_shell.sv
$out/tenorite_gates.v
EOF

start=$(date +%s)
if ! make -C tb build BUILD=$out RTL_LIST=$out/netlist.f JOBS=$jobs CXX_OPT=-O1 OUTPUT_GROUPS=0 \
    > $out/build.log 2>&1; then
  grep -E '%Error|error:' $out/build.log | head -20
  echo "netlist-sim: FAIL, testbench build on the netlist (see $out/build.log)"
  exit 1
fi
echo "netlist-sim: testbench built on the netlist in $(( $(date +%s) - start )) s"

python3 tools/netlist_smoke.py --binary $out/obj/Vtenorite_tb --runs $out/runs --scenario $scenario \
  | tee $out/scenario.log
