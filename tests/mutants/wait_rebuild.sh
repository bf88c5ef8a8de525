#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal/wait_rebuild}
cases=$root/tests/cases/wait_rebuild
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out/src"
cp "$cases"/*.sv "$cases"/*.svh "$cases"/wait_rebuild.sby "$cases"/aiger.ys "$out/src/"
for name in tag_array coord_tag miss_unit; do
  cp "$root/rtl/$name.sv" "$out/src/"
done

# BAD INPUT COPIES
# Without the correction for a completion one cycle earlier, a hit held in the
# lookup stage still counts that tile as pending, so the rebuilt wait vector
# keeps an entry that the kept one has cleared. Without the allocated entries
# in the new wait vector, the kept vector lacks the entries that the held
# record's new lines wait for, while every helper rule still holds.
bad_copy() {
  local name=$1 pattern=$2
  local changed
  sed "$pattern" "$root/rtl/miss_unit.sv" > "$out/src/miss_unit_$name.sv"
  changed=$(diff "$root/rtl/miss_unit.sv" "$out/src/miss_unit_$name.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "FAIL bad input copy $name: $changed lines changed in miss_unit.sv, expected 1"
    echo "0 passed, 1 failed"
    exit 1
  fi
}
bad_copy no_done 's/|| (prev_complete\[tap\/4\] \&\& lk_done_set_eq\[tap\]/|| (1'"'"'b0 \&\& lk_done_set_eq[tap]/'
bad_copy no_alloc 's/^      if (alloc_tap\[tap\]) begin$/      if (1'"'"'b0) begin/'

# TASKS
# The tasks are independent runs, so they go in parallel. Each proof task
# takes the helper files before it as proved, and every one of them must pass.
# The smaller tasks run in SymbiYosys. The entry and line tasks are too
# large for its SMT solvers, so they, and the held-record, held-entry and
# wait-vector tasks beside them, are written as AIGER models from their own
# lines of wait_rebuild.sby and aiger.ys, and ABC proves each by induction
# over one cycle (ind -F 2: the first two cycles from reset, then the step).
run_task() {
  local task=$1 limit=$2
  local start
  start=$(date +%s)
  (cd "$out/src" && timeout "$limit" sby -f -d "$out/$task" wait_rebuild.sby "$task" > "$out/$task.log" 2>&1)
  echo $(( $(date +%s) - start )) > "$out/$task.time"
}

run_induction() {
  local task=$1 limit=$2
  local start
  start=$(date +%s)
  mkdir -p "$out/$task"
  awk -v task="$task" '
    /^\[/ { section = $0; next }
    section != "[script]" || /^$/ { next }
    /^[a-z_]+: / { split($0, part, ": "); if (part[1] == task) print substr($0, length(part[1]) + 3); next }
    { print }
  ' "$out/src/wait_rebuild.sby" > "$out/$task/model.ys"
  sed 's|^write_aiger \(.*\) model.aig$|write_aiger \1 '"$out/$task"'/model.aig|' "$out/src/aiger.ys" >> "$out/$task/model.ys"
  (cd "$out/src" && timeout "$limit" yosys -q -l "$out/$task/model.log" "$out/$task/model.ys" > /dev/null 2>&1 \
     && timeout "$limit" yosys-abc -c "read_aiger $out/$task/model.aig; fold; orpos; ind -v -F 2" > "$out/$task.log" 2>&1)
  echo $? > "$out/$task/exit"
  echo $(( $(date +%s) - start )) > "$out/$task.time"
}

report() {
  local task=$1 status=$2 expected=$3
  if [ "$status" = "$expected" ]; then
    echo "PASS $task: $status as expected ($(cat "$out/$task.time") s)"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${status:-no status}, expected $expected ($(cat "$out/$task.time") s), see $out/$task.log"
    failed=$((failed + 1))
  fi
}

check_task() {
  local task=$1 expected=$2 reason=${3:-}
  local status
  status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
  if [ -n "$reason" ] && ! grep -q "failed assertion .*$reason" "$out/$task.log"; then
    status="$status without $reason"
  fi
  report "$task" "$status" "$expected"
}

# ABC ends a decided induction with "Networks are equivalent". Anything else,
# an undecided step, a failed first cycle, a time-out or a crash, is no proof.
check_induction() {
  local task=$1 expected=$2
  local status
  if [ "$(cat "$out/$task/exit" 2>/dev/null)" != 0 ]; then
    status="ERROR (exit $(cat "$out/$task/exit" 2>/dev/null))"
  elif grep -q '^Networks are equivalent' "$out/$task.log"; then
    status=PROVED
  elif grep -q '^Networks are UNDECIDED' "$out/$task.log"; then
    status=UNDECIDED
  elif grep -q '^Networks are NOT EQUIVALENT' "$out/$task.log"; then
    status=FAILED
  else
    status="no result"
  fi
  report "$task" "$status" "$expected"
}

run_task shadow 900 &
run_task slots 900 &
run_task records 900 &
run_task table 900 &
run_induction entries 5400 &
run_induction lines 5400 &
run_induction held 5400 &
run_induction kept 5400 &
run_induction invariant 5400 &
run_induction invariant_bad 5400 &
run_task reached 900 &
run_task no_done_correction 900 &
wait

check_task shadow PASS
check_task slots PASS
check_task records PASS
check_task table PASS
check_induction entries PROVED
check_induction lines PROVED
check_induction held PROVED
check_induction kept PROVED
check_induction invariant PROVED
check_induction invariant_bad UNDECIDED
check_task reached PASS
check_task no_done_correction FAIL wait_equal

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
