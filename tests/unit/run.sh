#!/usr/bin/env bash
# SISO array unit tests

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/siso
jobs=${JOBS:-4}
python=${PYTHON:-python3}
export PYTHONDONTWRITEBYTECODE=1
limit=600
passed=0
failed=0

cd "$root"
mkdir -p "$build"

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

window_source() {
  if [ "$1" = outer ]; then
    echo rtl/tdec_outer_window.sv
  else
    echo rtl/tdec_siso_accumulator_window.sv
  fi
}

# Check the tools
for tool in verilator iverilog vvp timeout "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "ERROR: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Write the traces, and stop if they can't be written, because stale traces would pass
echo "writing traces from the reference model"
rm -rf "$build/traces"
"$python" tests/unit/make_traces.py --out "$build/traces"
status=$?
record "reference traces" $status
if [ $status -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# Lint the arrays
for windows in 4 2; do
  for array in inner middle outer; do
    name=${array}_w$windows
    echo "linting tdec_${array}_array with $windows windows"
    verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module "tdec_${array}_array" \
      -GWINDOWS=$windows \
      rtl/tdec_siso_control.sv rtl/tdec_siso_scale.sv "$(window_source $array)" "rtl/tdec_${array}_array.sv" \
      > "$build/lint_$name.log" 2>&1
    status=$?
    [ $status -eq 0 ] || tail -20 "$build/lint_$name.log"
    record "lint $array, $windows windows" $status
  done
done

# Reject a window count that is not built
echo "elaborating tdec_inner_array with 3 windows, which must fail"
verilator --lint-only --top-module tdec_inner_array -GWINDOWS=3 \
  rtl/tdec_siso_control.sv rtl/tdec_siso_scale.sv rtl/tdec_siso_accumulator_window.sv rtl/tdec_inner_array.sv \
  > "$build/lint_inner_w3.log" 2>&1
status=$?
grep -q 'only 2 and 4 are built' "$build/lint_inner_w3.log" && [ $status -ne 0 ]
record "3 windows rejected" $?

# Build and run the benches
for windows in 4 2; do
  for array in inner middle outer; do
    bench=tdec_${array}_array_tb
    name=${array}_w$windows
    echo "building $bench with $windows windows"
    rm -f "$build/obj/$name/$bench"
    mkdir -p "$build/obj"
    verilator --binary --timing --timescale 1ns/10ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module "$bench" -GWINDOWS=$windows -Mdir "$build/obj/$name" -o "$bench" -Itests/unit \
      tests/unit/tdec_unit_trace.sv "tests/unit/$bench.sv" \
      rtl/tdec_siso_control.sv rtl/tdec_siso_scale.sv "$(window_source $array)" "rtl/tdec_${array}_array.sv" \
      > "$build/build_$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
      tail -20 "$build/build_$name.log"
      record "$array bench, $windows windows" 1
      continue
    fi

    echo "running $bench with $windows windows"
    timeout "$limit" "$build/obj/$name/$bench" +traces="$build/traces/$array" 2>&1 \
      | tee "$build/run_$name.log" \
      | grep -E '^(pass|PASS|FAIL|MISMATCH|ERROR)'
    status=${PIPESTATUS[0]}
    grep -q '^PASSED' "$build/run_$name.log" || status=1
    record "$array bench, $windows windows" $status
  done
done

# Run the benches with four-state values
for windows in 4 2; do
  for array in inner middle outer; do
    bench=tdec_${array}_array_tb
    name=${array}_w$windows
    echo "running $bench in Icarus with $windows windows"
    mkdir -p "$build/icarus"
    if ! iverilog -g2012 -I tests/unit -s "$bench" -P "$bench.WINDOWS=$windows" -o "$build/icarus/$name.vvp" \
      tests/unit/tdec_unit_trace.sv "tests/unit/$bench.sv" \
      rtl/tdec_siso_control.sv rtl/tdec_siso_scale.sv "$(window_source $array)" "rtl/tdec_${array}_array.sv" \
      > "$build/icarus_build_$name.log" 2>&1; then
      tail -20 "$build/icarus_build_$name.log"
      record "$array four-state bench, $windows windows" 1
      continue
    fi
    timeout "$limit" vvp -n "$build/icarus/$name.vvp" +traces="$build/traces/$array" \
      > "$build/icarus_run_$name.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|MISMATCH|ERROR)' "$build/icarus_run_$name.log"
    grep -q '^PASSED' "$build/icarus_run_$name.log" || status=1
    record "$array four-state bench, $windows windows" $status
  done
done

# Corrupt the outer traces, which the bench must reject
bad=$build/traces/outer_bad
bench=$build/obj/outer_w2/tdec_outer_array_tb
if [ -x "$bench" ]; then
  echo "running the outer bench on a malformed trace line"
  rm -rf "$bad"
  cp -r "$build/traces/outer" "$bad"
  sed -i '100s/^./g/' "$bad/outputs.hex"
  timeout "$limit" "$bench" +traces="$bad" > "$build/run_outer_malformed.log" 2>&1
  status=$?
  grep -q '^ERROR: .*line 100:' "$build/run_outer_malformed.log" && [ $status -ne 0 ]
  record "malformed trace rejected" $?

  echo "running the outer bench on a wrong expected value"
  cp "$build/traces/outer/outputs.hex" "$bad/outputs.hex"
  sed -i '1000s/^0/8/;t;1000s/^./0/' "$bad/outputs.hex"
  timeout "$limit" "$bench" +traces="$bad" > "$build/run_outer_wrong.log" 2>&1
  status=$?
  grep -q '^MISMATCH' "$build/run_outer_wrong.log" && [ $status -ne 0 ]
  record "wrong expected value detected" $?
else
  record "malformed trace rejected" 1
  record "wrong expected value detected" 1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
