#!/usr/bin/env bash
# tdec bench runs under Verilator

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
cores=${NUM_CORES:-4}
read -r -a design <<< "${BENCH_DESIGN:-$(echo rtl/*.sv tb/models/*.v)}"
read -r -a extra <<< "${BENCH_ARGS:-}"

# Runs, as listed for the sign-off configuration
runs=(
  "+test=workload"
  "+test=idle"
  "+test=latency"
  "+test=backpressure"
  "+test=framing"
  "+test=axil"
  "+test=reset_core +clears=1"
  "+test=reset_core +clears=2"
  "+test=reset_axil +clears=1"
  "+test=reset_axil +clears=2"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
echo "building the bench in $build"
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j "$cores" --top-module tdec_tb --Mdir "$build/obj" -o bench \
  "${design[@]}" tb/tdec_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Run each entry from the project root
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  read -r -a args <<< "$run"
  start=$(date +%s%N)
  "$build/obj/bench" "${args[@]}" "${extra[@]}" +period_ns=1 > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf "%-32s %5d ms  %-10s %s\n" "$name" "$milliseconds" "$verdict" "$figures"
  if [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    grep -m 3 '^ERROR' "$log" || true
    failed=1
  fi
done
exit $failed
