#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal/wait_clock}
cases=$root/tests/cases/wait_clock
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out/src"
cp "$cases"/*.sv "$cases"/*.vh "$cases"/wait_clock.sby "$out/src/"
cp "$root/rtl/clock_gate.sv" "$root/rtl/miss_unit.sv" "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" "$out/src/"

# TASKS
# Each task has the outcome that it must give. The two that let the inputs
# change at the falling edge or leave scan_en free must find a trace, which
# shows that the mutated gate loads other values once either is allowed.
run_task() {
  local task=$1 expected=$2
  local status start
  start=$(date +%s)
  (cd "$out/src" && timeout 1200 sby -f -d "$out/$task" wait_clock.sby "$task" > "$out/$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
  if [ "$status" = "$expected" ]; then
    echo "PASS $task: $status as expected, $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${status:-no status}, expected $expected, see $out/$task.log"
    failed=$((failed + 1))
  fi
}

run_task entries PASS
run_task reached PASS
run_task free_inputs FAIL
run_task scan_shift FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
