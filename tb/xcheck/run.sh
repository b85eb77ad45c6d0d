#!/usr/bin/env bash
# four-state run of tenorite_top in icarus; extra arguments go to vvp (+window_ns=, +plant=x)
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/release/xcheck
rm -rf $out
mkdir -p $out
sources=$(grep -v '^\s*\(//\|$\)' rtl/files.f)
status=0

simulate() {
  local name=$1
  shift
  vvp -n $out/$name.vvp "$@" > $out/$name.log 2>&1
  local code=$?
  grep '^XCHECK\|^FATAL\|^ERROR' $out/$name.log | head -50
  if [ $code -ne 0 ] || ! grep -q '^XCHECK PASS' $out/$name.log; then
    echo "xcheck $name: FAIL (vvp exit $code)"
    status=1
  else
    echo "xcheck $name: PASS"
  fi
}

# rtl as written
if iverilog -g2012 -o $out/rtl.vvp -s xcheck_tb $sources tb/prims/ecp5_prims.sv tb/prims/ecp5_bram_sim.sv tb/xcheck/xcheck_tb.sv \
    > $out/rtl_compile.log 2>&1; then
  simulate rtl "$@"
else
  echo "xcheck rtl: FAIL, icarus does not accept the rtl as written:"
  grep -E '^[^ ]+:[0-9]+: (sorry|error|syntax)' $out/rtl_compile.log
  status=1
fi

# the same rtl elaborated by yosys into plain verilog, a second view in which every process is flattened.
# bwmuxmap and the GSR unset are needed because icarus has no $bwmux model and the behavioural
# primitives take no GSR parameter.
yosys -q -l $out/elaborate.log -p "
read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -v flow/io_cells.v -v flow/ram_cells.v --blackboxed-module BB --blackboxed-module DP16KD -f rtl/files.f --top tenorite_top
hierarchy -check -top tenorite_top
proc
bwmuxmap
opt_clean
setparam -unset GSR t:ODDRX1F t:IDDRX1F
write_verilog -noattr $out/tenorite_elaborated.v
" || { echo "xcheck elaborated: FAIL, yosys could not elaborate the rtl"; exit 1; }

if iverilog -g2012 -o $out/elaborated.vvp -s xcheck_tb $out/tenorite_elaborated.v tb/prims/ecp5_prims.sv tb/prims/ecp5_bram_sim.sv \
    tb/xcheck/xcheck_tb.sv > $out/elaborated_compile.log 2>&1; then
  simulate elaborated "$@"
else
  echo "xcheck elaborated: FAIL, icarus does not accept the elaborated netlist:"
  head -20 $out/elaborated_compile.log
  status=1
fi

exit $status
