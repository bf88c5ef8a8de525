#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/rtl_back/units}
threads=${UNIT_THREADS:-2}
mkdir -p "$out"
cd "$root"

macro_models="tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv"
passed=0
failed=0

run_bench() {
  local name=$1 top=$2 files=$3
  shift 3
  local dir=$out/$name
  rm -rf "$dir"
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING \
      --timescale 1ns/1ps --top-module "$top" --Mdir "$dir" -o sim "$@" $files $macro_models \
      > "$dir.build.log" 2>&1; then
    echo "FAIL $name: build, see $dir.build.log"
    failed=$((failed + 1))
    return
  fi

  # A port left open reads as 0 and can hide a unit's changed interface.
  if grep -q '%Warning-PINMISSING' "$dir.build.log"; then
    echo "FAIL $name: $(grep -c '%Warning-PINMISSING' "$dir.build.log") ports left open, see $dir.build.log"
    failed=$((failed + 1))
    return
  fi
  "$dir/sim" > "$dir.log" 2>&1
  if [ "$(grep -v '^- ' "$dir.log" | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: see $dir.log"
    failed=$((failed + 1))
  fi
}

# Runs a bench built by run_bench again, once a seed, from a random start state.
run_seeds() {
  local name=$1 count=$2
  shift 2
  local dir=$out/$name
  local seeds=$dir/seeds
  local failures=""
  if [ ! -x "$dir/sim" ]; then
    echo "FAIL $name random starts: the bench was not built"
    failed=$((failed + 1))
    return
  fi
  mkdir -p "$seeds"
  for seed in $(seq 1 "$count"); do
    "$dir/sim" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$seeds/$seed.log" 2>&1
    if [ "$(grep -v '^- ' "$seeds/$seed.log" | tail -1)" != "BENCH PASS" ]; then
      failures="$failures $seed"
    fi
  done
  if [ -z "$failures" ]; then
    echo "PASS $name random starts: $count seeds $*"
    passed=$((passed + 1))
  else
    echo "FAIL $name random starts: seeds$failures, see $seeds"
    failed=$((failed + 1))
  fi
}

# UNITS
run_bench clock_gate clock_gate_tb "tests/units/clock_gate_tb.sv rtl/clock_gate.sv"
run_bench interp interp_tb "tests/units/interp_tb.sv rtl/interp.sv"
run_bench rob rob_tb "tests/units/rob_tb.sv rtl/rob.sv rtl/sram_2p.sv rtl/clock_gate.sv"
run_bench reg_port reg_port_tb "tests/units/reg_port_tb.sv rtl/reg_port.sv rtl/reg_file.sv rtl/sync_bit.sv rtl/reset_sync.sv" \
  --x-initial unique
run_seeds reg_port 200 +power_up
run_bench mac_array_32 mac_array_tb "tests/units/mac_array_tb.sv rtl/mac_array.sv rtl/sram_weight.sv rtl/clock_gate.sv"
run_bench mac_array_24 mac_array_tb "tests/units/mac_array_tb.sv rtl/mac_array.sv rtl/sram_weight.sv rtl/clock_gate.sv" -GMACS=24
run_bench front_end front_end_tb "tests/units/front_end_tb.sv rtl/tag_array.sv rtl/coord_tag.sv rtl/miss_unit.sv rtl/latent_cache.sv rtl/sram_bank.sv rtl/record_buf.sv rtl/sram_2p.sv rtl/clock_gate.sv tb/macros/fakeram_256x64.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
