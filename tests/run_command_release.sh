#!/bin/sh
# The divider's synchronizer is forced to release one fclk edge after the fclk
# reset synchronizer, which zero-delay simulation cannot make by itself, so
# this testbench reaches inside the top and stands outside the sign-off bench,
# which also runs on netlists.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/bench/command_release"
mkdir -p "$out"
cd "$root" || exit 1

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --x-initial unique --x-assign unique --top-module command_release_tb -Mdir "$out/obj" -o sim \
    -Itb rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv \
    tb/d2d_bench_pkg.sv tb/axi_master.sv tests/command_release_tb.sv > "$out/build.log" 2>&1; then
  grep -m 10 "%Error" "$out/build.log"
  echo "command_release: FAIL (build)"
  exit 1
fi

"$out/obj/sim" +verilator+seed+1 > "$out/run.log" 2>&1
status=$?
grep -E "^BENCH|: aclk_out" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log"; then
  echo "command_release: FAIL"
  exit 1
fi
echo "command_release: PASS"
