#!/bin/sh
# The second phase set moves die 1's module 1 to 950 ps, so that module 1 has
# the fastest path between the dies and module 2 the slowest, which leaves
# die 1's drain the least room.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/bench/bridge_pair"
mkdir -p "$out"
cd "$root" || exit 1

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --x-initial unique --x-assign unique --top-module bridge_pair_tb -Mdir "$out/obj" -o sim \
    -Itb rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv \
    tb/d2d_bench_pkg.sv tb/axi_master.sv tb/fabric_scoreboard.sv tb/fabric_sink.sv tb/fabric_source.sv \
    tests/pair_phy.sv tests/bridge_pair_tb.sv > "$out/build.log" 2>&1; then
  grep -m 10 "%Error" "$out/build.log"
  echo "bridge_pair: FAIL (build)"
  exit 1
fi

spread="+phases=50,750,800,800,850,950,450,800"
passed=0
failed=0

run() {
  name=$(echo "$*" | tr -d '+' | sed 's/[ =,]/_/g')
  "$out/obj/sim" +verilator+seed+1 "$@" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "$*: PASS"
  else
    failed=$((failed + 1))
    echo "$*: FAIL, $(grep -m 1 "BENCH FAIL" "$out/$name.log")"
  fi
}

for seed in 1 2 3 4; do run +test=steady +seed=$seed; done
for seed in 1 2 3 4 5 6; do run +test=steady +seed=$seed +cycles=8000 $spread; done
for seed in 1 2 3 4 5 6; do run +test=steady +seed=$seed +cycles=8000 $spread +channels0=1 +gap0=50; done
for seed in 1 2 3 4 5 6; do run +test=events +seed=$seed; done
for seed in 1 2 3 4 5 6; do run +test=events +seed=$seed $spread; done

if [ $failed -ne 0 ]; then
  echo "bridge_pair: FAIL ($failed of $((passed + failed)) runs)"
  exit 1
fi
echo "bridge_pair: PASS ($passed runs)"
