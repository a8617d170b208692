#!/usr/bin/env bash
# Restart after an output stall: the cycles from the start of the waiting
# frame's iteration-5 outer pass to the fall of DECODING, at two and four
# windows, from the bench's backpressure run around tb/own/restart_tb.sv.
# Prints one line per window count and fails unless each run gives exactly
# one wait, whose pass starts at the edge after the stalled frame's last
# output beat is accepted.

set -euo pipefail
cd "$(dirname "$0")/.."

build=${RESTART_BUILD:-build/restart}
cores=${NUM_CORES:-1}
wrapper=${RESTART_TB:-tb/own/restart_tb.sv}
mkdir -p "$build"
status=0
for windows in 2 4; do
  folder="$build/w$windows"
  mkdir -p "$folder"
  # The bench instantiates tdec with its default, so the four-window build
  # reads a copy of the top whose default is 4
  sed "s/^\(  parameter int WINDOWS = \)2\$/\1$windows/" rtl/tdec.sv > "$folder/tdec.sv"
  grep -q "^  parameter int WINDOWS = $windows\$" "$folder/tdec.sv" || { echo "FAIL: no WINDOWS default in rtl/tdec.sv"; exit 1; }
  design=("$folder/tdec.sv")
  for file in rtl/*.sv tb/models/*.v; do
    [ "$file" = rtl/tdec.sv ] || design+=("$file")
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j "$cores" --top-module restart_tb --Mdir "$folder/obj" -o bench \
    "${design[@]}" tb/tdec_tb.sv "$wrapper" > "$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; echo "FAIL: bench build at $windows windows"; exit 1; }
  "$folder/obj/bench" +test=backpressure +period_ns=1 > "$folder/run.log" 2>&1 || true
  starts=$(grep -c '^RESTART start edge' "$folder/run.log" || true)
  falls=$(grep -c '^RESTART decoding fell' "$folder/run.log" || true)
  if [ "$starts" != 1 ] || [ "$falls" != 1 ] || ! grep -q '^BENCH PASS$' "$folder/run.log"; then
    echo "FAIL: $windows windows: $starts waits, $falls falls of DECODING, bench: $(tail -1 "$folder/run.log")"
    status=1
    continue
  fi
  read -r start beat < <(sed -n 's/^RESTART start edge \([0-9]*\), last output beat accepted at edge \([0-9]*\)$/\1 \2/p' "$folder/run.log")
  cycles=$(sed -n 's/^RESTART decoding fell at edge [0-9]*, \([0-9]*\) edges after the start$/\1/p' "$folder/run.log")
  if [ -z "$start" ] || [ -z "$beat" ] || [ -z "$cycles" ]; then
    echo "FAIL: $windows windows: unparsed RESTART lines in $folder/run.log"
    status=1
  elif [ "$start" -ne $((beat + 1)) ]; then
    echo "FAIL: $windows windows: the pass started at edge $start, the last beat was accepted at edge $beat"
    status=1
  else
    echo "$windows windows: pass started at edge $start, the edge after the last output beat ($beat); DECODING fell $cycles cycles later"
  fi
done
exit $status
