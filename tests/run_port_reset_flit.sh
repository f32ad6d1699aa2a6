#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/bench/port_reset_flit"
mkdir -p "$out"
cd "$root" || exit 1

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module port_reset_flit_tb -Mdir "$out/obj" \
    rtl/common/*.sv tb/models/*.sv rtl/port/*.sv tests/port_reset_flit_tb.sv -o sim > "$out/build.log" 2>&1; then
  grep -m 10 "%Error" "$out/build.log"
  echo "port_reset_flit: FAIL (build)"
  exit 1
fi

"$out/obj/sim" > "$out/run.log" 2>&1
status=$?
grep -E "^FAIL at|pclk resets" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^PASS$" "$out/run.log"; then
  echo "port_reset_flit: FAIL"
  exit 1
fi
echo "port_reset_flit: PASS"
