#!/bin/sh
# Builds and runs tests/fifo_depth_tb.sv against rtl/port at FIFO depths 3 and 6.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/bench/fifo_depth"
mkdir -p "$out"
cd "$root" || exit 1

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module fifo_depth_tb -Mdir "$out/obj" \
    rtl/common/*.sv tb/models/*.sv rtl/port/*.sv tests/fifo_depth_tb.sv -o sim > "$out/build.log" 2>&1; then
  grep -m 10 "%Error" "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/obj/sim" > "$out/run.log" 2>&1
status=$?
grep -v "^- " "$out/run.log"
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$result" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
case "$result" in
  *", 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
