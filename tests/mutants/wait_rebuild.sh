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
for name in tag_array coord_tag miss_unit latent_cache; do
  cp "$root/rtl/$name.sv" "$out/src/"
done

# BAD INPUT COPIES
# Without the correction for a completion one cycle earlier, a hit held in the
# lookup stage still counts that tile as pending, so the rebuilt wait vector
# keeps an entry that the kept one has cleared. Without the allocated entries
# in the new wait vector, the kept vector lacks the entries that the held
# record's new lines wait for, while every helper rule still holds.
# Without the pin test in the victim choice, a pinned line can be taken from
# its waiting hit. Without pins for the hit taps, a hit's pinned line is not
# counted. Without the outstanding-request test, the fill sequencer takes
# beats for an entry whose request has not gone, and its tile completes
# before the request. Without the mark for a ready lookup that finds the
# issue queue full, that hit neither waits nor goes to the queue. With the
# accept register's record in place of the record store's word, a re-lookup
# works from the wrong record.
bad_copy() {
  local unit=$1 name=$2 pattern=$3
  local changed
  sed "$pattern" "$root/rtl/$unit.sv" > "$out/src/${unit}_$name.sv"
  changed=$(diff "$root/rtl/$unit.sv" "$out/src/${unit}_$name.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "FAIL bad input copy $name: $changed lines changed in $unit.sv, expected 1"
    echo "0 passed, 1 failed"
    exit 1
  fi
}
bad_copy miss_unit no_done 's/|| (prev_complete\[tap\/4\] \&\& lk_done_set_eq\[tap\]/|| (1'"'"'b0 \&\& lk_done_set_eq[tap]/'
bad_copy miss_unit no_alloc 's/^      if (alloc_tap\[tap\]) begin$/      if (1'"'"'b0) begin/'
bad_copy miss_unit no_pin 's/set_eligible\[set\]\[way\] = !line_pinned\[4\*set+way\] \&\& /set_eligible[set][way] = /'
bad_copy miss_unit hit_unpinned 's/pin_inc\[final_line\[tap\]\] = 1'"'"'b1;/pin_inc[final_line[tap]] = alloc_tap[tap];/'
bad_copy miss_unit push_early 's/assign fill_push = fill_transfer \&\& entries_outstanding != 5'"'"'d0;/assign fill_push = fill_transfer;/'
bad_copy miss_unit ready_lost 's/|| (lookup_ready \&\& !queue_space);/|| (1'"'"'b0 \&\& !queue_space);/'
bad_copy coord_tag stale 's/src_record <= lookup_rd_data\[63:14\];/src_record <= acc_data[63:14];/'

# TASKS
# The tasks are independent runs, so they go in parallel. Each proof task
# takes the helper files before it as proved, and every one of them must pass.
# The pinned-tile task takes the pin task's rule for the cycle before only,
# and the pin task takes the pinned-tile rules, so together they are one
# induction over time; the fill tasks likewise (fill_rules.svh). The smaller
# tasks run in SymbiYosys. The entry and line tasks are too large for its
# SMT solvers, so they, and the pinned-tile, fill beat, fill line,
# held-record, held-entry and wait-vector tasks beside them, are written as
# AIGER models from their own lines of wait_rebuild.sby and aiger.ys, and
# ABC proves each by induction over one cycle (ind -F 2: the first two
# cycles from reset, then the step).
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

# At most JOBS tasks run at once (12 unless set), the longest first. Each
# task runs in a process group of its own, which is ended after the runs, so
# that a solver left behind by a time-out does not keep running.
max_jobs=${JOBS:-12}
task_groups=()
set -m
start_task() {
  while [ "$(jobs -rp | wc -l)" -ge "$max_jobs" ]; do
    wait -n
  done
  "$@" &
  task_groups+=("$!")
}

start_task run_induction lines 5400
start_task run_induction fill_beats 5400
start_task run_induction entries 5400
start_task run_induction fill_lines 5400
start_task run_induction tiles 5400
start_task run_induction kept 5400
start_task run_induction held 5400
start_task run_task pins 1800
start_task run_induction invariant 5400
start_task run_task shadow 900
start_task run_task path 900
start_task run_task mutant_bad 900
start_task run_task reached 900
start_task run_task no_done_correction 900
start_task run_induction tiles_bad 5400
start_task run_induction invariant_bad 5400
start_task run_task slots 900
start_task run_task records 900
start_task run_task table 900
start_task run_task pinned 900
start_task run_task pinned_bad 900
start_task run_task path_bad 900
start_task run_task pins_bad 900
start_task run_task mutant 900
start_task run_task fill_pointers 900
start_task run_task fill_done 900
start_task run_task fill_count 900
start_task run_task fill_order 900
start_task run_task fill_taken 900
start_task run_task fill_completion 900
start_task run_task fill_bad 900
wait
for group in "${task_groups[@]}"; do
  kill -- -"$group" 2> /dev/null
done
set +m

check_task shadow PASS
check_task slots PASS
check_task records PASS
check_task table PASS
check_induction entries PROVED
check_induction lines PROVED
check_task path PASS
check_task path_bad UNKNOWN path_source
check_task pinned PASS
check_task pinned_bad UNKNOWN pinned_state
check_induction tiles PROVED
check_induction tiles_bad UNDECIDED
check_task pins PASS
check_task pins_bad FAIL pin_total
check_task fill_pointers PASS
check_task fill_done PASS
check_task fill_count PASS
check_task fill_order PASS
check_task fill_taken PASS
check_induction fill_beats PROVED
check_induction fill_lines PROVED
check_task fill_completion PASS
check_task fill_bad FAIL completion_holds
check_induction held PROVED
check_induction kept PROVED
check_induction invariant PROVED
check_induction invariant_bad UNDECIDED
check_task mutant PASS
check_task mutant_bad FAIL mutant_equal
check_task reached PASS
check_task no_done_correction FAIL wait_equal

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
