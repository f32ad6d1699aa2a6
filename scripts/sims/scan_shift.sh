#!/bin/bash
# usage: scripts/sims/scan_shift.sh port|top [cut]
set -u
level=$1
fault=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=build/sims/scan_$level${fault:+_$fault}
threads=${SIMS_THREADS:-2}
mkdir -p "$out" build/sims/models
rm -f "$out"/*.log "$out"/*.v "$out"/*.flops "$out"/*.txt

fail() {
  echo "SCAN FAIL $level${fault:+ $fault}: $*"
  exit 1
}

# the latest stage database of a level, stitched from placement on, by the
# stage numbers in the names: by date, a build copied with every file at
# one date gave the placement's database in run top-9
latest_stage() {
  ls "$1"/[3456]_*.odb 2>/dev/null | sort -V | tail -n 1
}

# the first of the files that exists
first_file() {
  for file in "$@"; do
    [ -f "$file" ] && { echo "$file"; return; }
  done
  echo "$1"
}

# chain record: a header naming the columns chain, length, inversions and last (it may be a
# comment), then a line per chain; prints "name length inversions last" or an error line
read_record() {
  awk -v file="$1" '
    !header && /^[ \t]*#?[ \t]*chain[ \t,]/ {
      sub(/^[ \t]*#/, ""); sub(/,.*/, "")
      for (i = 1; i <= NF; i++) column[$i] = i
      if (!("length" in column) || !("inversions" in column) || !("last" in column)) {
        print "error " file ": the header names no length, inversions or last column"; exit
      }
      header = 1; next
    }
    /^[ \t]*(#|$)/ { next }
    !header { print "error " file ": no header line"; exit }
    {
      if ($column["length"] !~ /^[0-9]+$/ || $column["inversions"] !~ /^[0-9]+$/ || NF < column["last"]) {
        print "error " file ": unread line: " $0; exit
      }
      print $column["chain"], $column["length"], $column["inversions"], $column["last"]
      lines++
    }
    END { if (!lines) print "error " file ": no chain" }
  ' "$1"
}

write_netlist() {
  env SIMS_DB="$1" SIMS_NETLIST="$2" SIMS_LINKS="$2.links" "${@:3}" \
    openroad -exit -no_init -threads "$threads" scripts/sims/write_netlist.tcl > "$2.log" 2>&1 \
    || { tail -n 5 "$2.log"; fail "netlist of $1 not written"; }
  grep -E '^(netlist|chain cut|instance)' "$2.log"
}

# "index length inversions" for each chain of a record, the index being the scan output that
# its last flop drives
chain_indexes() {
  local record=$1 links=$2 name length inversions last index
  while read -r name length inversions last; do
    index=$(awk -v last="$last" '$1 ~ /^scan_out\[/ && $2 == "pin" && $3 == last {
      sub(/^scan_out\[/, "", $1); sub(/\]$/, "", $1); print $1 }' "$links")
    [ -n "$index" ] || { echo "error: chain $name ends on $last, which drives no scan output"; return; }
    echo "$index $length $inversions"
  done <<< "$record"
}

# kit cell models
SIMS_MODELS=build/sims/models/asap7_cells.v yosys -q -c scripts/sims/cell_models.tcl \
  > build/sims/models/cell_models.log 2>&1 || fail "cell models not written"

# port netlist and its chains
port_db=${SIMS_PORT_DB:-$(latest_stage build/port)}
port_chains=${SIMS_PORT_CHAINS:-$(first_file build/port/scan_chains.txt build/port/reports/scan_chains.txt)}
[ -n "$port_db" ] && [ -f "$port_db" ] || fail "no stitched port database in build/port"
[ -f "$port_chains" ] || fail "no chain record $port_chains"
echo "port: $port_db, chains $port_chains"
port_record=$(read_record "$port_chains")
case "$port_record" in error*) fail "${port_record#error }" ;; esac

# a planted fault cuts the record's first chain in its middle
cut=()
if [ "$fault" = cut ]; then
  [ "$level" = port ] || fail "a cut is planted in the port only"
  read -r _ cut_length _ cut_last <<< "$(echo "$port_record" | head -n 1)"
  cut=(SIMS_CUT_FLOP="$cut_last" SIMS_CUT_STEPS=$((cut_length / 2)))
fi
write_netlist "$port_db" "$out/d2d_port.v" "${cut[@]}"

port_total=$(echo "$port_record" | awk '{ total += $2 } END { print total + 0 }')
port_flops=$(cat "$out/d2d_port.v.flops")
[ "$port_total" -eq "$port_flops" ] || fail "the port's chains hold $port_total flops of its $port_flops scan flops"
port_indexed=$(chain_indexes "$port_record" "$out/d2d_port.v.links")
case "$port_indexed" in *error*) fail "$(echo "$port_indexed" | grep error)" ;; esac

if [ "$level" = port ]; then
  chains=$port_indexed
  expected="0 1 "
  sources=("$out/d2d_port.v")
  bench=sim_scan_port_tb
else
  top_db=${SIMS_TOP_DB:-$(latest_stage build/top)}
  top_chains=${SIMS_TOP_CHAINS:-$(first_file build/top/scan_chains.txt build/top/reports/scan_chains.txt)}
  [ -n "$top_db" ] && [ -f "$top_db" ] || fail "no stitched top database in build/top"
  [ -f "$top_chains" ] || fail "no chain record $top_chains"
  echo "top: $top_db, chains $top_chains"
  top_record=$(read_record "$top_chains")
  case "$top_record" in error*) fail "${top_record#error }" ;; esac
  write_netlist "$top_db" "$out/d2d_bridge.v"
  links=$out/d2d_bridge.v.links

  top_total=$(echo "$top_record" | awk '{ total += $2 } END { print total + 0 }')
  top_flops=$(cat "$out/d2d_bridge.v.flops")
  [ "$top_total" -eq "$top_flops" ] || fail "the top's chains hold $top_total flops of its $top_flops scan flops"
  chains=$(chain_indexes "$top_record" "$links")
  case "$chains" in *error*) fail "$(echo "$chains" | grep error)" ;; esac

  # a port's chain is reached through the top's buffers, whose inverters count
  for port in 0 1 2 3; do
    for chain in 0 1; do
      index=$((2 + 2 * port + chain))
      read -r kind name inversions_in <<< "$(awk -v pin="u_port$port/scan_in[$chain]" '$1 == pin { print $2, $3, $4 }' "$links")"
      [ "${kind:-} ${name:-}" = "port scan_in[$index]" ] \
        || fail "u_port$port/scan_in[$chain] is driven by ${kind:-nothing} ${name:-}, not scan_in[$index]"
      read -r kind name pin inversions_out <<< "$(awk -v port="scan_out[$index]" '$1 == port { print $2, $3, $4, $5 }' "$links")"
      [ "${kind:-} ${name:-} ${pin:-}" = "pin u_port$port scan_out[$chain]" ] \
        || fail "scan_out[$index] is driven by ${kind:-nothing} ${name:-} ${pin:-}, not u_port$port/scan_out[$chain]"
      read -r length inversions <<< "$(echo "$port_indexed" | awk -v chain="$chain" '$1 == chain { print $2, $3 }')"
      [ -n "${length:-}" ] || fail "the port's record has no chain $chain"
      chains+=$'\n'"$index $length $((inversions + inversions_in + inversions_out))"
    done
  done
  expected="0 1 2 3 4 5 6 7 8 9 "
  sources=("$out/d2d_bridge.v" "$out/d2d_port.v" tb/models/fakeregfile_128x64.sv)
  bench=sim_scan_top_tb
fi
[ "$(echo "$chains" | awk 'NF { print $1 }' | sort -n | tr '\n' ' ')" = "$expected" ] \
  || fail "the chains found are not $expected, each once: $(echo "$chains" | awk '{ print $1 }' | tr '\n' ' ')"
echo "$chains" > "$out/chains.txt"
plusargs=$(echo "$chains" | awk 'NF { printf "+chain%d_length=%d +chain%d_inversions=%d ", $1, $2, $1, $3
  if ($2 > longest) longest = $2 } END { printf "+limit_cycles=%d", 4 * (2 * longest + 64) + 100 }')
echo "chains: $plusargs"

# build and shift
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module "$bench" \
  -Mdir "$out/obj" -o sim tb/models/asap7_cells.sv build/sims/models/asap7_cells.v "${sources[@]}" \
  tests/scan_chain_check.sv "tests/$bench.sv" > "$out/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$out/build.log"; fail "bench not built"; }

"$out/obj/sim" $plusargs > "$out/shift.log" 2>&1
status=$?
grep '^SCAN' "$out/shift.log"
[ $status -eq 0 ] && [ "$(grep '^SCAN' "$out/shift.log" | tail -n 1)" = "SCAN PASS" ] || exit 1
