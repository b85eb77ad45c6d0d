#!/usr/bin/env bash
# builds and runs the clock-crossing unit tests; any missing PASS line is a failure
set -euo pipefail
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

out=build/front/unit/common
mkdir -p "$out"
status=0

build() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$1" \
    -f "tb/unit/common/$2.f" --Mdir "$out/$1" -o "$1" > "$out/$1.build.log" 2>&1 \
    || { echo "FAIL: $1 does not build, see $out/$1.build.log"; status=1; return 1; }
}

check() {
  local name=$1; shift
  if timeout 600 "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $out/$name.log"
    status=1
  fi
}

if build tb_async_fifo async_fifo; then
  check async_fifo_125_94 "$out/tb_async_fifo/tb_async_fifo" +resets=200
  check async_fifo_94_125 "$out/tb_async_fifo/tb_async_fifo" +wr_period=10.6667 +rd_period=8 +resets=200
  check async_fifo_60_125 "$out/tb_async_fifo/tb_async_fifo" +wr_period=16.6667 +rd_period=8 +resets=200
  check async_fifo_125_60 "$out/tb_async_fifo/tb_async_fifo" +wr_period=8 +rd_period=16.6667 +resets=200
  check async_fifo_125_125 "$out/tb_async_fifo/tb_async_fifo" +wr_period=8 +rd_period=8.001 +resets=200
fi

if build tb_handshake handshake; then
  check handshake "$out/tb_handshake/tb_handshake"
fi

if build tb_settings settings; then
  check settings "$out/tb_settings/tb_settings"
fi

if build tb_gray_counter gray_counter; then
  check gray_counter_125_122 "$out/tb_gray_counter/tb_gray_counter"
  check gray_counter_122_125 "$out/tb_gray_counter/tb_gray_counter" +src_period=8.2 +dst_period=8
  check gray_counter_125_94 "$out/tb_gray_counter/tb_gray_counter" +dst_period=10.6667
fi

exit $status
