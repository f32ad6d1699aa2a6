#!/bin/bash
# usage: scripts/sims/reset_sim.sh rtl|port|fault
set -u
mode=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=build/sims/reset_$mode
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "RESET FAIL $mode: $*"
  exit 1
}

# bench of the mode with the given sources
compile() {
  iverilog -g2012 -o "$out/sim.vvp" -s "$bench" tb/models/asap7_cells.sv "$@" "tests/$bench.sv" \
    > "$out/compile.log" 2>&1 || { grep -v 'sorry: constant selects' "$out/compile.log" | head; fail "not compiled"; }
}

# one run, which passes on its last line RESET PASS
simulate() {
  local name=$1
  shift
  vvp -n "$out/sim.vvp" "$@" > "$out/$name.log" 2>&1
  grep '^RESET' "$out/$name.log" | grep -v 'changed while checked'
  [ "$(grep '^RESET' "$out/$name.log" | tail -n 1)" = "RESET PASS" ]
}

case $mode in
  rtl)
    bench=sim_reset_tb
    compile tb/models/fakeregfile_128x64.sv rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv
    status=0
    simulate together +scenario=together +seed=1 || status=1
    simulate staggered +scenario=staggered +seed=2 || status=1
    exit $status
    ;;
  port)
    # the synthesized netlist with the kit's cells from liberty
    synth=${SIMS_PORT_SYNTH:-build/port/orfs/depth3/results/1_2_yosys.v}
    [ -f "$synth" ] || fail "no netlist $synth"
    echo "port netlist: $synth"
    SIMS_MODELS=build/sims/models/asap7_cells.v yosys -q -c scripts/sims/cell_models.tcl \
      > "$out/cell_models.log" 2>&1 || fail "cell models not written"
    bench=sim_reset_port_tb
    compile build/sims/models/asap7_cells.v "$synth"
    simulate netlist
    ;;
  fault)
    # a copy of the RTL with the planted fault; the run passes when the bench fails on it
    cp -r rtl "$out/rtl"
    patch -s -d "$out" -p1 < tests/cases/sims/regfile_response_unreset.patch || fail "patch not applied"
    bench=sim_reset_tb
    compile tb/models/fakeregfile_128x64.sv "$out"/rtl/common/*.sv "$out"/rtl/port/*.sv "$out"/rtl/top/*.sv
    if simulate together +scenario=together +seed=1; then
      fail "the bench passed the RTL with write_response unreset"
    fi
    grep -q '^RESET axi_.* is x' "$out/together.log" || fail "the bench failed without an unknown AXI output"
    echo "RESET fault caught: write_response unreset"
    ;;
  *)
    fail "no mode $mode"
    ;;
esac
