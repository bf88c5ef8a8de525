#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal/feat_slot}
cases=$root/tests/cases/feat_slot
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out/src"
cp "$cases"/*.sv "$cases"/feat_slot.sby "$out/src/"
for name in clock_gate latent_cache interp; do
  cp "$root/rtl/$name.sv" "$out/src/"
done
cp "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" "$out/src/"

# ISSUE QUEUE
# The reason for a push into the bank read queue is made free, which leaves the queue, the
# credits and the two read cycles as they are and covers every lookup the design can make.
sed -e 's/^  logic        queue_push;$/  logic        queue_push;\n  logic        push_wanted;/' \
    -e 's/^  assign queue_push = ((alloc_ok \&\& all_hit) || lookup_ready) \&\& queue_space;$/  assign queue_push = push_wanted \&\& queue_space;/' \
    "$root/rtl/miss_unit.sv" > "$out/src/miss_unit.sv"
changed=$(diff "$root/rtl/miss_unit.sv" "$out/src/miss_unit.sv" | grep -c '^[<>]')
if [ "$changed" -ne 3 ]; then
  echo "FAIL issue queue copy: $changed lines changed in miss_unit.sv, expected 3"
  echo "0 passed, 1 failed"
  exit 1
fi

# MUTANT COPY
# feat_slot alone loads in every cycle without a coarse row, and holds in a coarse row.
sed -e 's/^module interp (/module interp_mutant (/' \
    -e '/^      feat_slot <= row_slot;$/d' \
    -e '/^  \/\/ ASSERTIONS$/i\  always_ff @(posedge clk) begin\n    if (!(row_valid \& row_grid)) begin\n      feat_slot <= row_slot;\n    end\n  end\n' \
    "$root/rtl/interp.sv" > "$out/src/interp_mutant.sv"
changed=$(diff "$root/rtl/interp.sv" "$out/src/interp_mutant.sv" | grep -c '^[<>]')
if [ "$changed" -ne 9 ]; then
  echo "FAIL mutant copy: $changed lines changed in interp.sv, expected 9"
  echo "0 passed, 1 failed"
  exit 1
fi

# TASKS
# Each task has the outcome that it must give. free_taps feeds both blends from free
# inputs, so a coarse row can follow a row of another slot and the slots must differ.
run_task() {
  local task=$1 expected=$2
  local status
  (cd "$out/src" && timeout 1800 sby -f -d "$out/$task" feat_slot.sby "$task" > "$out/$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
  if [ "$status" = "$expected" ]; then
    echo "PASS $task: $status as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${status:-no status}, expected $expected, see $out/$task.log"
    failed=$((failed + 1))
  fi
}

run_task equivalent PASS
run_task reached PASS
run_task free_taps FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
