#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/rtl_back/units}/clock_gate_cases
threads=${UNIT_THREADS:-2}
mkdir -p "$out"
cd "$root"

# BAD CELL MODELS
# Each model in tests/cases/clock_gate stands in for the kit's cell, and the clock gate bench must fail on it.
failed=0
for model in tests/cases/clock_gate/*.sv; do
  name=$(basename "$model" .sv)
  dir=$out/$name
  rm -rf "$dir"
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module clock_gate_tb --Mdir "$dir" -o sim \
      tests/units/clock_gate_tb.sv rtl/clock_gate.sv "$model" > "$dir.build.log" 2>&1; then
    echo "FAIL $name: build, see $dir.build.log"
    failed=1
    continue
  fi
  "$dir/sim" > "$dir.log" 2>&1
  if grep -q '^BENCH FAIL' "$dir.log"; then
    echo "PASS $name rejected: $(grep -m1 '^BENCH FAIL' "$dir.log")"
  else
    echo "FAIL $name: the clock gate bench passed a bad cell model, see $dir.log"
    failed=1
  fi
done
[ "$failed" -eq 0 ]
