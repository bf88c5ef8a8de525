#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal/record_write}
cases=$root/tests/cases/record_write
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out/src"
cp "$cases"/*.sv "$cases"/*.vh "$cases"/record_write.sby "$out/src/"
cp "$root/rtl/clock_gate.sv" "$root/rtl/sram_2p.sv" "$out/src/"
cp "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" "$root/tb/macros/fakeregfile_128x64.sv" "$out/src/"

# MUTANT COPY
sed -e 's/^module sram_2p (/module sram_2p_mutant (/' \
    -e 's/\.wen_in    (wr_en),/.wen_in    (1'"'"'b1),/' \
    "$root/rtl/sram_2p.sv" > "$out/src/sram_2p_mutant.sv"
changed=$(diff "$root/rtl/sram_2p.sv" "$out/src/sram_2p_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "FAIL mutant copy: $changed lines changed in sram_2p.sv, expected 2"
  echo "0 passed, 1 failed"
  exit 1
fi

# TASKS
# Each task has the outcome that it must give. The two with scan_en free
# must find a trace, which shows that the write enable matters in scan shift.
run_task() {
  local task=$1 expected=$2
  local status
  (cd "$out/src" && timeout 1800 sby -f -d "$out/$task" record_write.sby "$task" > "$out/$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
  if [ "$status" = "$expected" ]; then
    echo "PASS $task: $status as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${status:-no status}, expected $expected, see $out/$task.log"
    failed=$((failed + 1))
  fi
}

run_task invariant PASS
run_task reached PASS
run_task scan_shift FAIL
run_task miter_scan_shift FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
