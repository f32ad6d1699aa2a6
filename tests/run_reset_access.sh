#!/bin/sh
# Runs the top's bench test reset_access alone on the RTL: a COMMAND write
# offered on the first aclk edges after an aclk reset and after an fclk reset
# must act. The sign-off bench runs the same steps at the end of reset_each.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/bench/reset_access"
mkdir -p "$out"
cd "$root" || exit 1

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --x-initial unique --x-assign unique --top-module d2d_bridge_tb -Mdir "$out/obj" -o sim \
    -Itb rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv \
    tb/d2d_bench_pkg.sv tb/axi_master.sv tb/fabric_scoreboard.sv tb/fabric_sink.sv \
    tb/fabric_source.sv tb/far_die.sv tb/phy_model.sv tb/d2d_bridge_tb.sv > "$out/build.log" 2>&1; then
  grep -m 10 "%Error" "$out/build.log"
  echo "reset_access: build failed"
  exit 1
fi

"$out/obj/sim" +verilator+seed+1 +test=reset_access +period_ns=1 > "$out/run.log" 2>&1
status=$?
grep -E "^BENCH" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log"; then
  echo "reset_access: FAIL"
  exit 1
fi
echo "reset_access: PASS"
