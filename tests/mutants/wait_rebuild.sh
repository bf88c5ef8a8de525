#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal/wait_rebuild}
cases=$root/tests/cases/wait_rebuild
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out/src"
cp "$cases"/*.sv "$cases"/*.svh "$cases"/wait_rebuild.sby "$out/src/"
for name in tag_array coord_tag miss_unit; do
  cp "$root/rtl/$name.sv" "$out/src/"
done

# BAD INPUT COPY
# Without the correction for a completion one cycle earlier, a hit held in the
# lookup stage still counts that tile as pending, so the rebuilt wait vector
# keeps an entry that the kept one has cleared.
sed 's/|| (prev_complete\[tap\/4\] \&\& lk_done_set_eq\[tap\]/|| (1'"'"'b0 \&\& lk_done_set_eq[tap]/' \
  "$root/rtl/miss_unit.sv" > "$out/src/miss_unit_no_done.sv"
changed=$(diff "$root/rtl/miss_unit.sv" "$out/src/miss_unit_no_done.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL bad input copy: $changed lines changed in miss_unit.sv, expected 1"
  echo "0 passed, 1 failed"
  exit 1
fi

# TASKS
# The tasks are independent runs, so they go in parallel. Each proof task
# takes the helper files before it as proved, and every one of them must pass.
run_task() {
  local task=$1 limit=$2
  local start
  start=$(date +%s)
  (cd "$out/src" && timeout "$limit" sby -f -d "$out/$task" wait_rebuild.sby "$task" > "$out/$task.log" 2>&1)
  echo $(( $(date +%s) - start )) > "$out/$task.time"
}

check_task() {
  local task=$1 expected=$2 reason=${3:-}
  local status
  status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
  if [ -n "$reason" ] && ! grep -q "failed assertion .*$reason" "$out/$task.log"; then
    status="$status without $reason"
  fi
  if [ "$status" = "$expected" ]; then
    echo "PASS $task: $status as expected ($(cat "$out/$task.time") s)"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${status:-no status}, expected $expected ($(cat "$out/$task.time") s), see $out/$task.log"
    failed=$((failed + 1))
  fi
}

run_task slots 900 &
run_task records 900 &
run_task entries 1200 &
run_task lines 1200 &
run_task invariant 1200 &
run_task reached 600 &
run_task no_done_correction 600 &
wait

check_task slots PASS
check_task records PASS
check_task entries PASS
check_task lines PASS
check_task invariant PASS
check_task reached PASS
check_task no_done_correction FAIL wait_equal

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
