#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal/join_pending}
cases=$root/tests/cases/join_pending
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out/src"
cp "$cases"/*.sv "$cases"/join_pending.sby "$out/src/"
for name in clock_gate tag_array coord_tag miss_unit; do
  cp "$root/rtl/$name.sv" "$out/src/"
done
cp "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" "$out/src/"

# BAD INPUT COPY
# Without the join correction a tile taken by one allocate is taken again by
# the next lookup, so the invariant must fail on this copy.
sed 's/if (!lk_hit\[tap\] \&\& !lk_pending\[tap\] \&\& prev_match\[tap\] \&\& prev_match_tag\[tap\]) begin/if (!lk_hit[tap] \&\& !lk_pending[tap] \&\& prev_match[tap] \&\& 1'"'"'b0) begin/' \
  "$root/rtl/miss_unit.sv" > "$out/src/miss_unit_no_join.sv"
changed=$(diff "$root/rtl/miss_unit.sv" "$out/src/miss_unit_no_join.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL bad input copy: $changed lines changed in miss_unit.sv, expected 1"
  echo "0 passed, 1 failed"
  exit 1
fi

# TASKS
run_task() {
  local task=$1 expected=$2
  local status
  (cd "$out/src" && timeout 1200 sby -f -d "$out/$task" join_pending.sby "$task" > "$out/$task.log" 2>&1)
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
run_task no_join FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
