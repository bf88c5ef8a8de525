#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/formal/record_read}
cases=$root/tests/cases/record_read
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out/src"
cp "$cases"/*.sv "$cases"/record_read.sby "$out/src/"
for name in clock_gate sram_2p tag_array coord_tag rob record_buf; do
  cp "$root/rtl/$name.sv" "$out/src/"
done
cp "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" "$root/tb/macros/fakeregfile_128x64.sv" "$out/src/"

# MUTANT COPY
sed -e 's/^module record_buf (/module record_buf_mutant (/' \
    -e 's/\.rd_en   (ret_rd_en || lookup_rd_en),/.rd_en   (1'"'"'b1),/' \
    "$root/rtl/record_buf.sv" > "$out/src/record_buf_mutant.sv"
changed=$(diff "$root/rtl/record_buf.sv" "$out/src/record_buf_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "FAIL mutant copy: $changed lines changed in record_buf.sv, expected 2"
  echo "0 passed, 1 failed"
  exit 1
fi

# TASKS
# Each task has the outcome that it must give. The miter that also compares
# the cycles without a read must find a trace, which shows that the copy
# differs from the design once the held read data are looked at.
run_task() {
  local task=$1 expected=$2
  local status
  (cd "$out/src" && timeout 1800 sby -f -d "$out/$task" record_read.sby "$task" > "$out/$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
  if [ "$status" = "$expected" ]; then
    echo "PASS $task: $status as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${status:-no status}, expected $expected, see $out/$task.log"
    failed=$((failed + 1))
  fi
}

run_task retire_sample PASS
run_task lookup_sample PASS
run_task retire_reached PASS
run_task lookup_reached PASS
run_task miter_every_cycle FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
