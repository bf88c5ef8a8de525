#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal/ack_wait}
cases=$root/tests/cases/ack_wait
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out/src"
cp "$cases"/*.sv "$cases"/*.vh "$cases"/ack_wait.sby "$out/src/"
for name in reset_sync sync_bit reg_port reg_file; do
  cp "$root/rtl/$name.sv" "$out/src/"
done

# MUTANT COPY
sed -e 's/^module reg_port (/module reg_port_mutant (/' \
    -e 's/assign start = request_seen & ~port_req & ~reg_ack & ~ack_seen;/assign start = request_seen \& ~port_req \& ~reg_ack;/' \
    "$root/rtl/reg_port.sv" > "$out/src/reg_port_mutant.sv"
changed=$(diff "$root/rtl/reg_port.sv" "$out/src/reg_port_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "FAIL mutant copy: $changed lines changed in reg_port.sv, expected 2"
  echo "0 passed, 1 failed"
  exit 1
fi

# TASKS
# Each task has the outcome that it must give. The two on a clk_reg as fast
# as clk_core must find a trace, which shows that the term matters there.
run_task() {
  local task=$1 expected=$2
  local status
  (cd "$out/src" && timeout 1800 sby -f -d "$out/$task" ack_wait.sby "$task" > "$out/$task.log" 2>&1)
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
run_task fast_register_clock FAIL
run_task miter_fast_register_clock FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
