#!/usr/bin/env bash
# builds and runs the register slice and skid buffer test; a missing PASS line is a failure
set -euo pipefail
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

# the RTL can be swapped for a modified copy to see the testbench fail
register_slice=${REGISTER_SLICE_SV:-rtl/common/register_slice.sv}
skid_buffer=${SKID_BUFFER_SV:-rtl/common/skid_buffer.sv}
out=${SLICES_BUILD:-build/unit/slices}
seed=${SEED:-1}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_slices "$register_slice" "$skid_buffer" tb/unit/slices/tb_slices.sv \
  --Mdir "$out/tb_slices" -o tb_slices > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "FAIL: tb_slices does not build, see $out/build.log"; exit 1; }

status=0
timeout 600 "$out/tb_slices/tb_slices" +verilator+seed+"$seed" > "$out/run.log" 2>&1 || status=$?
grep -E "^(register_slice|skid_buffer|error|PASS|FAIL)" "$out/run.log" || true
if [ $status != 0 ] || ! grep -q "^PASS slices" "$out/run.log" || grep -q "^FAIL" "$out/run.log"; then
  echo "FAIL slices (exit $status), see $out/run.log"
  exit 1
fi
