#!/usr/bin/env bash
# builds and runs the arbiter unit test; a missing PASS line is a failure
set -euo pipefail
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

out=${ARB_BUILD:-build/arb/unit}
mkdir -p "$out"

verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module arbiter rtl/common/tenorite_pkg.sv rtl/arb/arbiter.sv \
  > "$out/lint.log" 2>&1 || { cat "$out/lint.log"; echo "FAIL: arbiter lint"; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint --top-module tb_arbiter \
  -f tb/unit/arb/arbiter.f --Mdir "$out/tb_arbiter" -o tb_arbiter > "$out/build.log" 2>&1 \
  || { echo "FAIL: tb_arbiter does not build, see $out/build.log"; exit 1; }

if timeout 600 "$out/tb_arbiter/tb_arbiter" > "$out/run.log" 2>&1 && grep -q "^PASS" "$out/run.log"; then
  grep -E "^(ok|FAIL|PASS)" "$out/run.log"
else
  grep -E "^(ok|FAIL|PASS)|error" "$out/run.log" || true
  echo "FAIL arbiter, see $out/run.log"
  exit 1
fi
