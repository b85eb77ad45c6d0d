#!/usr/bin/env bash
# builds and runs the usb bridge unit test; a missing PASS line is a failure
set -euo pipefail
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

out=build/host/unit/usb
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_usb_bridge \
  -f tb/unit/usb/usb_bridge.f --Mdir "$out/tb_usb_bridge" -o tb_usb_bridge > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "FAIL: tb_usb_bridge does not build, see $out/build.log"; exit 1; }

if timeout 600 "$out/tb_usb_bridge/tb_usb_bridge" +verilator+seed+1 > "$out/run.log" 2>&1 \
   && grep -q "^PASS" "$out/run.log"; then
  grep -v "^-" "$out/run.log"
else
  grep -v "^-" "$out/run.log" | tail -n 30 || true
  echo "FAIL usb bridge, see $out/run.log"
  exit 1
fi
