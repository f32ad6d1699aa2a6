#!/bin/bash
# usage: scripts/sims/reset_sim.sh rtl|port|top|fault|top-fault
set -u
mode=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${SIMS_BUILD:-build/sims}
out=$build/reset_$mode
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "RESET FAIL $mode: $*"
  exit 1
}

# kit cells from liberty, written for this mode alone so that modes can run side by side
cell_models() {
  SIMS_MODELS=$out/cell_models.v yosys -q -c scripts/sims/cell_models.tcl \
    > "$out/cell_models.log" 2>&1 || fail "cell models not written"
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

# the top's synthesized netlist and the port's final netlist, copied first
# because the flow rewrites the top's netlist while it runs
top_netlists() {
  local synth=${SIMS_TOP_SYNTH:-build/top/1_synth.v}
  local port=${SIMS_PORT_NETLIST:-build/port/6_final.v}
  [ -f "$synth" ] || fail "no netlist $synth"
  [ -f "$port" ] || fail "no netlist $port"
  cp "$synth" "$out/d2d_bridge.v"
  cp "$port" "$out/d2d_port.v"
  grep -q '^module d2d_bridge' "$out/d2d_bridge.v" || fail "no module d2d_bridge in $synth"
  grep -q '^module d2d_port' "$out/d2d_port.v" || fail "no module d2d_port in $port"
  echo "top netlist: $synth"
  echo "port netlist: $port"
  (cd "$out" && md5sum d2d_bridge.v d2d_port.v > netlists.md5)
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
    cell_models
    bench=sim_reset_port_tb
    compile "$out/cell_models.v" "$synth"
    simulate netlist
    ;;
  top)
    top_netlists
    cell_models
    bench=sim_reset_tb
    compile "$out/cell_models.v" tb/models/fakeregfile_128x64.sv "$out/d2d_port.v" "$out/d2d_bridge.v"
    status=0
    simulate together +scenario=together +seed=1 || status=1
    simulate staggered +scenario=staggered +seed=2 || status=1
    exit $status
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
  top-fault)
    # the top's netlist with the reset input of the gate at one register's D
    # tied to its inactive value; the run passes when the bench fails on it.
    # The reset input is the one whose cone reaches a net named under reset
    # (the reset port or its synchronizer's output) within four gates, and
    # the value is the one under which the gate's output still follows its
    # other inputs, from the cell's function in the kit's Liberty.
    top_netlists
    cell_models
    register=$(awk '$1 == "register" {print $2}' tests/cases/sims/top_netlist_unreset.txt)
    reset=$(awk '$1 == "reset" {$1 = ""; print}' tests/cases/sims/top_netlist_unreset.txt)
    [ -n "$register" ] && [ -n "$reset" ] || fail "no register or reset in tests/cases/sims/top_netlist_unreset.txt"
    mv "$out/d2d_bridge.v" "$out/d2d_bridge_clean.v"
    python3 - "$out/d2d_bridge_clean.v" "$register" "$out/d2d_bridge.v" "$out/cell_models.v" $reset > "$out/cut.log" 2>&1 <<'EOF'
import itertools
import re
import sys

source, register, target, models = sys.argv[1:5]
resets = sys.argv[5:]
text = open(source).read()
cells = list(re.finditer(r'^  (\w+) (\\\S+|\w+)\s*\((.*?)\);$', text, re.M | re.S))

def pins(cell):
    return {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', cell.group(3))}

drivers = {}
for cell in cells:
    for pin, net in pins(cell).items():
        if pin in ('Y', 'Q', 'QN'):
            drivers.setdefault(net, []).append(cell)

flops = [cell for cell in cells if cell.group(2).startswith('\\' + register + '$')]
if len(flops) != 1:
    sys.exit(f'{len(flops)} flops named {register}')
data = pins(flops[0]).get('D', '')
if len(drivers.get(data, [])) != 1:
    sys.exit(f'{len(drivers.get(data, []))} cells drive {data}')
gate = drivers[data][0]

def reaches(net, depth):
    """the cone of net reaches a reset net or a cell named under reset"""
    if net in resets:
        return True
    if depth == 0:
        return False
    for cell in drivers.get(net, []):
        name = cell.group(2).lstrip('\\')
        if any(name.startswith(reset + '$') or name.startswith(reset + '.') for reset in resets):
            return True
        if 'CLK' in pins(cell):
            continue
        if any(reaches(inner, depth - 1) for pin, inner in pins(cell).items() if pin not in ('Y', 'Q', 'QN')):
            return True
    return False

inputs = [pin for pin in pins(gate) if pin != 'Y']
found = [pin for pin in inputs if reaches(pins(gate)[pin], 4)]
if len(found) != 1:
    sys.exit(f'{gate.group(2)} at the D of {flops[0].group(2)}: inputs {found} reach {resets}, not one')
pin = found[0]

# the gate's function from the cell models written from the kit's Liberty
model = re.search(r'^module ' + re.escape(gate.group(1)) + r'\((.*?)\);(.*?)^endmodule', open(models).read(), re.M | re.S)
if not model:
    sys.exit(f'no model of {gate.group(1)}')
assigns = re.findall(r'assign (\w+) = (.*?);', model.group(2))
if not assigns:
    sys.exit(f'the model of {gate.group(1)} has no assignments')

def output(values):
    env = dict(values)
    for _ in assigns:
        for name, expr in assigns:
            # Python's ~, &, ^ and | on 0 and 1 act bitwise, with Verilog's
            # precedence; the lowest bit is the value
            try:
                env[name] = eval(expr, {}, dict(env)) & 1
            except NameError:
                pass
    if 'Y' not in env:
        sys.exit(f'the model of {gate.group(1)} was not evaluated')
    return env['Y']

others = [other for other in inputs if other != pin]
free = []
for value in (1, 0):
    outputs = {output({pin: value, **dict(zip(others, bits))}) for bits in itertools.product((0, 1), repeat=len(others))}
    if len(outputs) == 2:
        free.append(value)
if len(free) != 1:
    sys.exit(f'{gate.group(1)} pin {pin}: the output follows the other inputs at {free}, not at one value')
value = free[0]
body, count = re.subn(r'\.' + pin + r'\(' + re.escape(pins(gate)[pin]) + r'\)', f".{pin}(1'b{value})", gate.group(3))
if count != 1:
    sys.exit(f'pin {pin} of {gate.group(2)} not replaced')
open(target, 'w').write(text[:gate.start(3)] + body + text[gate.end(3):])
print(f"{gate.group(1)} {gate.group(2)}: pin {pin} ({pins(gate)[pin]}, reaching {' '.join(resets)}) tied to {value} at the D of {flops[0].group(2)}")
EOF
    planted=$?
    cat "$out/cut.log"
    [ $planted -eq 0 ] || fail "fault not planted"
    bench=sim_reset_tb
    compile "$out/cell_models.v" tb/models/fakeregfile_128x64.sv "$out/d2d_port.v" "$out/d2d_bridge.v"
    if simulate together +scenario=together +seed=1; then
      fail "the bench passed the top's netlist with $register unreset"
    fi
    grep -q '^RESET axi_.* is x' "$out/together.log" || fail "the bench failed without an unknown AXI output"
    echo "RESET fault caught: $register unreset in the top's netlist"
    ;;
  *)
    fail "no mode $mode"
    ;;
esac
