#!/bin/sh
# usage: rumur_run.sh MODEL RUN EXPECT [CONST=VALUE...]
# EXPECT is "pass" or the text of the error that the run must report
set -u
model=$1
run=$2
expect=$3
shift 3

out=${BUILD:-../build/formal}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$out"
src="$out/$run.m"
log="$out/$run.log"

cp "$model" "$src" || exit 1
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name: " "$src"; then
    echo "$run: no constant $name in $model" >&2
    exit 1
  fi
  sed -i "s/^  $name: .*;/  $name: $value;/" "$src"
done

rumur --threads "$threads" --deadlock-detection stuck --output "$out/$run.c" "$src" || exit 1
cc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$run" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tr -s ' \t' ' ')

if [ $status -eq 124 ]; then
  echo "$run: FAIL, no result within $limit s" >&2
  exit 1
fi
if [ -z "$summary" ]; then
  echo "$run: FAIL, no state count in $log" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$( (grep -A2 'error trace for' "$log" | tail -1; grep -E 'not hit|liveness' "$log") \
             | tr -s ' \t' ' ' | head -3)
    echo "$run: FAIL,${reason:- no reason in $log}" >&2
    exit 1
  fi
  echo "$run: pass,$summary (${seconds} s wall)"
else
  if [ $status -eq 0 ] || ! grep -A2 'error trace for' "$log" | grep -qF "$expect"; then
    echo "$run: FAIL, expected counterexample not found: $expect" >&2
    exit 1
  fi
  echo "$run: counterexample as expected,$summary (${seconds} s wall)"
fi
